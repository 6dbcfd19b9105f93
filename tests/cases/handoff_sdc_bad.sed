# deliberate test bug: the setup output delay of m_axis_tvalid keeps the budget and loses the reference arrival
/^set_output_delay .* -max .*\[get_ports {m_axis_tvalid}\]$/ s/^set_output_delay [^ ]*/set_output_delay 613.0000/
