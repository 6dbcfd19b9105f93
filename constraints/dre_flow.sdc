# ==============================================================================
# dre_flow.sdc    Implementation constraints, scan_en left free
# ==============================================================================

# The flow times the functional clock with scan_en free, so that repair also
# sees the shift paths and fixes their hold. Sign-off holds scan_en by mode.
set ::dre_scan_en_free 1
source [file join $::env(DRE_ROOT) constraints dre_func.sdc]

# scan_en switches only in test mode, where the shift mode times it against
# the 5,000 ps shift clock. Its setup here gets five functional cycles
# (4,715 ps), still tighter than that mode, and its hold check stays on the
# launch edge.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold  4 -from [get_ports scan_en]
