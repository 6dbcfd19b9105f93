# ------------------------------------------------------------------------------
# dre_metal.toml    DRE start of frame change sign-off configuration
# ------------------------------------------------------------------------------

include  = "signoff/dre.limits.toml"
design   = "build/metal/src/design_metal.json"
patience = 4.0

[files]
synth = "build/metal/dre/1_synth.v"
odb   = "build/metal/final/dre.odb"
gds   = "build/metal/final/dre.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dre_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dre_shift.sdc"]

# ==============================================================================
# Macros
# ==============================================================================

# Timing tables of the kit with power and leakage removed, so that the stated
# macro power under [power.macro_mw] is the only macro power counted
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = "build/dre/macros/fakeregfile_128x64.lib"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = "build/dre/macros/fakeram_256x64.lib"
model = ["sim/fakeram_256x64.v"]

# ==============================================================================
# Netlist
# ==============================================================================

[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "six 10-bit pixels fill bits 59 to 0 of an output beat, and bits 63 to 60 are 0 by the interface specification"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each lockup latch (DLLx1) sits on a scan hop to a later clock branch, clocked from the launching flip-flop's leaf, so that a shifted bit is held for half a cycle"

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched into 8 chains after synthesis"

# ==============================================================================
# Registers that synthesis merged or replaced by constants
# ==============================================================================

# Each group of equal copies is listed whole, kept flip-flop included, because
# the rtl check pairs merged copies only among the registers listed here. What
# they feed rests on the random cycles, most of it the products and
# accumulators of array columns 1 to 4.
[[retimed]]
registers = ["reset_unit"]
reason    = "the ten unit reset copies take the same D (reset_sampled), so synthesis keeps reset_unit[0] for every unit"

[[retimed]]
registers = ["u_mac_array.g_operand[*].channel", "u_mac_array.g_operand[*].luma", "u_mac_array.g_operand[*].residual"]
reason    = "the five pixel columns' copies of the tap channel select and the luma and residual flags take the same D, so synthesis keeps column 4's"

[[retimed]]
registers = ["u_mac_array.activation[8]", "u_mac_array.activation[9]", "u_mac_array.activation[*8]", "u_mac_array.activation[*9]"]
reason    = "bits 9 and 8 of the eight lanes of a column are loaded with the same value under the same gate, so synthesis keeps one pair per column"

[[retimed]]
registers = ["u_mac_array.first_4", "u_mac_array.first_5"]
reason    = "the five columns' first-tap flags take the same D, so synthesis keeps column 0's"

[[retimed]]
registers = ["u_mac_array.g_column[*].u_product_gate.enable", "u_mac_array.g_column[*].u_accumulator_gate.enable"]
reason    = "the five columns' gate enables (valid_4, valid_5) take the same D and synchronous reset, so synthesis keeps column 0's"

[[retimed]]
registers = ["u_window.g_row_select[*].row_select"]
reason    = "the five columns' kernel row selects take the same D, so synthesis keeps column 3's"

[[retimed]]
registers = ["u_sequencer.fetch_next_slot[1]", "u_sequencer.fetch_next_slot[2]", "u_sequencer.fetch_next_slot[3]", "u_sequencer.fetch_next_slot[4]"]
reason    = "fetch_next_slot[k] takes the same D as fetch_slot[k-1], so synthesis merges it into that register"

[[retimed]]
registers = ["u_requant.g_stage_2[*].sum[40]", "u_requant.g_stage_2[*].sum[41]"]
reason    = "bits 41 and 40 of each stage 2 sum are loaded with 1 at every update (the sign correction of the first product row), so synthesis replaces them with the constant"

# ==============================================================================
# White level database and goals of the metal-only change
# ==============================================================================

# Spare cells are reconnected and only their nets are routed again, so every
# cell and base layer of the white level database stays as it is
[frozen]
start  = "build/eco/final/dre.odb"
keep   = ["outline", "pins", "pin_order", "placement", "base_layers"]
reason = "the start of frame flag is built from spare cells of the two pools by metal and via changes alone"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# About 23 touched nets, and room for the held nets that the route releases
# from its second attempt on (at most ten)
[[goal]]
figure = "nets_rerouted"
max    = 40

[[goal]]
figure = "clock_power_mw"
max    = 4.5

[[goal]]
figure = "power_mw"
max    = 48.0

[[goal]]
figure = "placed_cells"
max    = 74200
