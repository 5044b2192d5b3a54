# CLOCKS
# Every source clock runs at 200 MHz while the chains shift.
set core_period 5000
set lane01_period 5000
set lane2_period 5000
set ring_period 5000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane01_clk -period $lane01_period [get_ports lane01_clk]
create_clock -name lane2_clk -period $lane2_period [get_ports lane2_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# The forwarded clocks are the lane clocks through one clock cell each.
create_generated_clock -name fwd0 -source [get_ports lane01_clk] -divide_by 1 [get_ports lane0_fwd_clk]
create_generated_clock -name fwd1 -source [get_ports lane01_clk] -divide_by 1 [get_ports lane1_fwd_clk]
create_generated_clock -name fwd2 -source [get_ports lane2_clk] -divide_by 1 [get_ports lane2_fwd_clk]

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# Scan shift: every flop takes its scan input, the reset synchronizers are bypassed
# and the clock gates are opened by their test enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] txgb_common.sdc]

# LANE DATA
# The lane words carry chain contents while shifting, so they get the scan budget.
set lane01_io [at_mean_arrival lane01_clk]
set_output_delay {*}$lane01_io -max [expr {$scan_share * $lane01_period}] [get_ports {lane0_data* lane1_data*}]
set_output_delay {*}$lane01_io -min 0 [get_ports {lane0_data* lane1_data*}]
set lane2_io [at_mean_arrival lane2_clk]
set_output_delay {*}$lane2_io -max [expr {$scan_share * $lane2_period}] [get_ports lane2_data*]
set_output_delay {*}$lane2_io -min 0 [get_ports lane2_data*]
