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

# ==============================================================================
# Registers that synthesis merged or renamed
# ==============================================================================

[[retimed]]
registers = ["reset_unit*", "fetch_slot*", "u_sequencer.fetch_next_slot*",
             "u_mac_array.activation*", "u_mac_array.first_4*", "u_mac_array.first_5*",
             "u_mac_array.g_column*.u_accumulator_gate.enable", "u_mac_array.g_column*.u_product_gate.enable",
             "u_mac_array.g_operand*", "u_window.g_row_select*", "u_requant.g_stage_2*.sum*40*"]
reason   = "synthesis merges registers that always hold equal values (the per-unit reset copies, the array's per-column gate enables, first-tap flags and operand copies, the window's row selects, the sign extension of each requantization sum) and names the sequencer's fetch_slot register after its module, where the elaborated RTL names it after the top-level net"
