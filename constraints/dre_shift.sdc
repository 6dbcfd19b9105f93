# ==============================================================================
# dre_shift.sdc    Scan shift mode constraints (ps, fF)
# ==============================================================================

# ==============================================================================
# Clock
# ==============================================================================

create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ==============================================================================
# Port groups
# ==============================================================================

set west_inputs   [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set west_outputs  [get_ports s_axis_tready]
set east_inputs   [get_ports m_axis_tready]
set east_outputs  [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set south_inputs  [get_ports {rst_n scan_en scan_in[*]}]
set south_outputs [get_ports {scan_out[*]}]

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $west_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $east_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $south_inputs

set_load 4.0 [get_ports clk]
set_load 4.0 $west_inputs
set_load 4.0 $west_outputs
set_load 4.0 $east_inputs
set_load 4.0 $east_outputs
set_load 4.0 $south_inputs
set_load 4.0 $south_outputs

# ==============================================================================
# Port budgets
# ==============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream, west edge, 45% of the shift period
set_input_delay  {*}$outside -min 0    $west_inputs
set_input_delay  {*}$outside -max 2250 $west_inputs
set_output_delay {*}$outside -min 0    $west_outputs
set_output_delay {*}$outside -max 2250 $west_outputs

# Output stream, east edge, 65% of the shift period
set_input_delay  {*}$outside -min 0    $east_inputs
set_input_delay  {*}$outside -max 3250 $east_inputs
set_output_delay {*}$outside -min 0    $east_outputs
set_output_delay {*}$outside -max 3250 $east_outputs

# Reset and scan, south edge
set_input_delay  {*}$outside -min 0    $south_inputs
set_input_delay  {*}$outside -max 472  $south_inputs
set_output_delay {*}$outside -min 0    $south_outputs
set_output_delay {*}$outside -max 472  $south_outputs

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
