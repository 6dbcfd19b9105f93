# ------------------------------------------------------------------------------
# dre_eco.toml    DRE white level ECO sign-off configuration
# ------------------------------------------------------------------------------

include  = "signoff/dre.limits.toml"
design   = "build/eco/src/design_eco.json"
patience = 4.0

[files]
synth = "build/eco/dre/1_synth.v"
odb   = "build/eco/final/dre.odb"
gds   = "build/eco/final/dre.gds"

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
# Frozen database and ECO goals
# ==============================================================================

# The change takes 20 spare flip-flops and one spare clock gate, which are
# renamed after the new registers and the new gate, and removes their tie
# cells. No other start cell moves.
[frozen]
start  = "build/dre/final/dre.odb"
keep   = ["outline", "pins", "pin_order", "placement"]
except = ["u_parser.spare_sdfhx1_1", "u_parser.spare_sdfhx1_1_tie",
          "u_parser.spare_sdfhx1_2", "u_parser.spare_sdfhx1_2_tie",
          "u_parser.spare_sdfhx1_3", "u_parser.spare_sdfhx1_3_tie",
          "u_parser.spare_sdfhx1_5", "u_parser.spare_sdfhx1_5_tie",
          "u_parser.spare_sdfhx1_8", "u_parser.spare_sdfhx1_8_tie",
          "u_parser.spare_sdfhx1_11", "u_parser.spare_sdfhx1_11_tie",
          "u_parser.spare_sdfhx1_12", "u_parser.spare_sdfhx1_12_tie",
          "u_parser.spare_sdfhx1_13", "u_parser.spare_sdfhx1_13_tie",
          "u_parser.spare_sdfhx1_14", "u_parser.spare_sdfhx1_14_tie",
          "u_parser.spare_sdfhx1_15", "u_parser.spare_sdfhx1_15_tie",
          "u_residual.spare_icgx1_0", "u_residual.spare_icgx1_0_tie",
          "u_residual.spare_sdfhx1_6", "u_residual.spare_sdfhx1_6_tie",
          "u_residual.spare_sdfhx1_7", "u_residual.spare_sdfhx1_7_tie",
          "u_residual.spare_sdfhx1_8", "u_residual.spare_sdfhx1_8_tie",
          "u_residual.spare_sdfhx1_9", "u_residual.spare_sdfhx1_9_tie",
          "u_residual.spare_sdfhx1_10", "u_residual.spare_sdfhx1_10_tie",
          "u_residual.spare_sdfhx1_11", "u_residual.spare_sdfhx1_11_tie",
          "u_residual.spare_sdfhx1_12", "u_residual.spare_sdfhx1_12_tie",
          "u_residual.spare_sdfhx1_13", "u_residual.spare_sdfhx1_13_tie",
          "u_residual.spare_sdfhx1_14", "u_residual.spare_sdfhx1_14_tie",
          "u_residual.spare_sdfhx1_15", "u_residual.spare_sdfhx1_15_tie"]
reason = "the spares taken for the white level registers and their clock gate carry the new names, and their tie cells are removed"

# The new netlist gives 117 cells (68 in the clamp and 49 in the register
# cones), the 21 spares taken count again under their new names, and repair
# adds about 28 buffers on clock, setup and hold paths (166 cells in all on
# the run 9 database). The bound leaves room for the repair on a later start.
[[goal]]
figure = "cells_added"
max    = 180

# Only the nets of the spliced cells, of the rewired pins and of the repair
# buffers are routed again (244 on the run 9 database)
[[goal]]
figure = "nets_rerouted"
max    = 300

# Release 1.2 recovery, as in the frozen configuration, with room for the
# ECO's added cells
[[goal]]
figure = "clock_power_mw"
max    = 4.5

[[goal]]
figure = "power_mw"
max    = 48.0

[[goal]]
figure = "placed_cells"
max    = 74200
