# clocks. The speed grade sets its own core period through CORE_PERIOD.
set core_period 8.51
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
set lane_period 25.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_clk -period $lane_period [get_ports lane${lane}_clk]
    set_clock_uncertainty -setup 0.5 [get_clocks lane${lane}_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks lane${lane}_clk]
}

# scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# reset synchronizers in use and clock gates under their enables
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] kangtega_mpm.common.sdc]

# port budgets count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# trajectory stream on the north edge
set_input_delay {*}$core_outside -max 3.8 [get_ports {traj_data[*] traj_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {traj_data[*] traj_valid}]
set_output_delay {*}$core_outside -max 3.8 [get_ports traj_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports traj_ready]

# tile flush on the east edge
set_input_delay {*}$core_outside -max 4.3 [get_ports flush_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports flush_ready]
set_output_delay {*}$core_outside -max 4.3 [get_ports {flush_data[*] flush_valid flush_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {flush_data[*] flush_valid flush_last}]

# power correction on the east edge
set_output_delay {*}$core_outside -max 3.4 [get_ports {pwr_data[*] pwr_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {pwr_data[*] pwr_valid}]

# lane data on the west edge, on both clock edges and against the lane clock
# at its pin. The data changes from 3.0 to 9.5 ns after each edge, which
# leaves it valid for the 3.0 ns before and after every edge that the sensor
# heads promise.
foreach lane {0 1 2 3} {
    set lane_data [get_ports lane${lane}_data*]
    set_input_delay -clock lane${lane}_clk -max 9.5 $lane_data
    set_input_delay -clock lane${lane}_clk -min 3.0 $lane_data
    set_input_delay -clock lane${lane}_clk -clock_fall -add_delay -max 9.5 $lane_data
    set_input_delay -clock lane${lane}_clk -clock_fall -add_delay -min 3.0 $lane_data
}

# scan chains at 40% of the period, 0 to 3 on their lane clocks and 4 to 7 on core_clk
foreach chain {0 1 2 3 4 5 6 7} {
    if {$chain < 4} {
        set chain_clock lane${chain}_clk
        set chain_budget [expr {0.4 * $lane_period}]
    } else {
        set chain_clock core_clk
        set chain_budget [expr {0.4 * $core_period}]
    }
    set chain_outside [at_mean_arrival $chain_clock]
    set_input_delay {*}$chain_outside -max $chain_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max $chain_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
