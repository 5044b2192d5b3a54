# CLOCKS
set core_period 1000
set lane01_period 2000
set lane2_period 1600
set ring_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane01_clk -period $lane01_period [get_ports lane01_clk]
create_clock -name lane2_clk -period $lane2_period [get_ports lane2_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# The forwarded clocks are the lane clocks through one clock cell each.
create_generated_clock -name fwd0 -source [get_ports lane01_clk] -divide_by 1 [get_ports lane0_fwd_clk]
create_generated_clock -name fwd1 -source [get_ports lane01_clk] -divide_by 1 [get_ports lane1_fwd_clk]
create_generated_clock -name fwd2 -source [get_ports lane2_clk] -divide_by 1 [get_ports lane2_fwd_clk]

foreach {clock period} [list core_clk $core_period lane01_clk $lane01_period lane2_clk $lane2_period \
    ring_clk $ring_period fwd0 $lane01_period fwd1 $lane01_period fwd2 $lane2_period] {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# TEST CONTROLS
# Functional operation: no scan shift, and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] txgb_common.sdc]

# LANE DATA
# Every bit must change within 50 ps of its forwarded clock edge at the pins.
set_output_delay -clock fwd0 -max -50 [get_ports lane0_data*]
set_output_delay -clock fwd0 -min 50 [get_ports lane0_data*]
set_output_delay -clock fwd1 -max -50 [get_ports lane1_data*]
set_output_delay -clock fwd1 -min 50 [get_ports lane1_data*]
set_output_delay -clock fwd2 -max -50 [get_ports lane2_data*]
set_output_delay -clock fwd2 -min 50 [get_ports lane2_data*]

# Data and forwarded clock leave on the same lane clock edge, and the port window is held
# against that edge, so setup is checked at zero cycles and hold one cycle earlier.
# The bench asserts in every run that each lane's data changes only on its forwarded clock's
# rising edge and that the forwarded clock follows its lane clock edge for edge.
set_multicycle_path 0 -setup -to [get_ports {lane0_data* lane1_data* lane2_data*}]
set_multicycle_path -1 -hold -to [get_ports {lane0_data* lane1_data* lane2_data*}]
