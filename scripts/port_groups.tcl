# ==============================================================================
# port_groups.tcl    DRE port groups by edge and direction
# ==============================================================================

set port_groups {
    west_inputs  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
    west_outputs {s_axis_tready}
    east_inputs  {m_axis_tready}
    east_outputs {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}
    south        {rst_n scan_en scan_in[*] scan_out[*]}
}
