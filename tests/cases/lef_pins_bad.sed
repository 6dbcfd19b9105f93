# Moves the m_axis_tuser pin from M4 to M6
/^  PIN m_axis_tuser$/,/^  END m_axis_tuser$/s/LAYER M4 ;/LAYER M6 ;/
