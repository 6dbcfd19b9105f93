# ------------------------------------------------------------------------------
# dre.toml    DRE sign-off configuration
# ------------------------------------------------------------------------------

include  = "signoff/dre.limits.toml"
design   = "design.json"
patience = 4.0

[files]
synth = "build/dre/1_synth.v"
odb   = "build/dre/final/dre.odb"
gds   = "build/dre/final/dre.gds"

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

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched into 8 chains after synthesis"
