s/\[get_ports {flush_ready}\]$/[get_ports {flush_ready_in}]/
/-max .*\[get_ports {traj_valid}\]$/s/^set_input_delay \([0-9.]*\)/set_input_delay 9.0/
