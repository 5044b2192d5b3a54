# CLOCKS
set core_period 1000
set lane01_period 2000
set lane2_period 1600
set ring_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set clock_periods [list core_clk $core_period ring_clk $ring_period]

# Each port has its own PHYs, so its lane clocks are its own. The forwarded clocks are the lane
# clocks through one clock cell of the copy, carried to the top's pins.
foreach port {port0 port1} {
  create_clock -name ${port}_lane01_clk -period $lane01_period [get_ports ${port}_lane01_clk]
  create_clock -name ${port}_lane2_clk -period $lane2_period [get_ports ${port}_lane2_clk]
  create_generated_clock -name ${port}_fwd0 -source [get_ports ${port}_lane01_clk] -divide_by 1 [get_ports ${port}_lane0_fwd_clk]
  create_generated_clock -name ${port}_fwd1 -source [get_ports ${port}_lane01_clk] -divide_by 1 [get_ports ${port}_lane1_fwd_clk]
  create_generated_clock -name ${port}_fwd2 -source [get_ports ${port}_lane2_clk] -divide_by 1 [get_ports ${port}_lane2_fwd_clk]
  lappend clock_periods ${port}_lane01_clk $lane01_period ${port}_lane2_clk $lane2_period \
    ${port}_fwd0 $lane01_period ${port}_fwd1 $lane01_period ${port}_fwd2 $lane2_period
}

foreach {clock period} $clock_periods {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# MEAN CLOCK ARRIVAL IN THE BLOCK
# The block's port budgets count from the mean arrival of the clock edge at its registers, which
# a timing model does not show. The mean arrival of each clock in the released layout is
# therefore added to every budget below, so that flat timing and the model take one reference.
# The figures (ps) come from the block's own constraints on its final layout (run r13).
if {![info exists ::env(TRIAL_CORNER)]} {
  error "TRIAL_CORNER must name the corner (SS or FF) before the trial constraints are read"
}
set mean_arrivals {
  SS {core_clk 234.7 ring_clk 128.0 lane01_clk 118.2 lane2_clk 87.9}
  FF {core_clk 129.0 ring_clk 69.8 lane01_clk 68.4 lane2_clk 47.7}
}
if {![dict exists $mean_arrivals $::env(TRIAL_CORNER)]} {
  error "no mean clock arrivals for corner $::env(TRIAL_CORNER)"
}
set mean_arrival [dict get $mean_arrivals $::env(TRIAL_CORNER)]

# TEST CONTROLS
# Functional operation: no scan shift, and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file macros have a typical view only. Flat timing sees them inside the copies,
# and the timing model already holds their derate.
set register_files [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
if {[llength $register_files]} {
  set_timing_derate -early -cell_delay 0.90 $register_files
  set_timing_derate -late -cell_delay 1.10 $register_files
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# TRANSPORT LINK
set core_mean [dict get $mean_arrival core_clk]
foreach port {port0 port1} {
  set inputs [get_ports [list ${port}_tl_data* ${port}_tl_ctrl* ${port}_tl_valid]]
  set_input_delay -clock core_clk -max [expr {$core_mean + 450}] $inputs
  set_input_delay -clock core_clk -min [expr {$core_mean + 0}] $inputs
  set_output_delay -clock core_clk -max [expr {500 - $core_mean}] [get_ports ${port}_tl_credit]
  set_output_delay -clock core_clk -min [expr {0 - $core_mean}] [get_ports ${port}_tl_credit]
}

# REGISTER RING
# The ring enters u_port0, runs from its ring_out into u_port1 and leaves from u_port1. The
# link between the copies is a path between ring_clk registers and needs no budget.
set ring_mean [dict get $mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in ring_capture ring_shift ring_update}]
set_input_delay -clock ring_clk -max [expr {$ring_mean + 4000}] $ring_inputs
set_input_delay -clock ring_clk -min [expr {$ring_mean + 0}] $ring_inputs
set_output_delay -clock ring_clk -max [expr {4000 - $ring_mean}] [get_ports ring_out]
set_output_delay -clock ring_clk -min [expr {0 - $ring_mean}] [get_ports ring_out]

# SCAN PORTS
# Chains 0 to 8 shift on core_clk, 9 on the port's lane01_clk, 10 on its lane2_clk and 11 on
# ring_clk.
set scan_share 0.4
foreach port {port0 port1} {
  foreach {clock domain period bits} [list \
      core_clk core_clk $core_period {0 1 2 3 4 5 6 7 8} \
      ${port}_lane01_clk lane01_clk $lane01_period 9 \
      ${port}_lane2_clk lane2_clk $lane2_period 10 \
      ring_clk ring_clk $ring_period 11] {
    set mean [dict get $mean_arrival $domain]
    set budget [expr {$scan_share * $period}]
    set inputs [get_ports [lmap bit $bits {string cat ${port}_scan_in\[ $bit \]}]]
    set outputs [get_ports [lmap bit $bits {string cat ${port}_scan_out\[ $bit \]}]]
    set_input_delay -clock $clock -max [expr {$mean + $budget}] $inputs
    set_input_delay -clock $clock -min [expr {$mean + 0}] $inputs
    set_output_delay -clock $clock -max [expr {$budget - $mean}] $outputs
    set_output_delay -clock $clock -min [expr {0 - $mean}] $outputs
  }
}

# RESETS
# Each reset port is asserted asynchronously and released through the two-stage synchronizer
# of its domain in every copy that it reaches, so only a bound of one period of that domain
# applies and hold is not checked.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
foreach port {port0 port1} {
  foreach {reset period} [list core_rst_n $core_period lane01_rst_n $lane01_period lane2_rst_n $lane2_period] {
    set_max_delay $period -ignore_clock_latency -from [get_ports ${port}_$reset]
    set_false_path -hold -from [get_ports ${port}_$reset]
  }
}

# LANE DATA
# Every bit must change within 50 ps of its forwarded clock edge at the top's pins.
foreach port {port0 port1} {
  foreach lane {0 1 2} {
    set_output_delay -clock ${port}_fwd$lane -max -50 [get_ports ${port}_lane${lane}_data*]
    set_output_delay -clock ${port}_fwd$lane -min 50 [get_ports ${port}_lane${lane}_data*]
  }

  # Data and forwarded clock leave on the same lane clock edge, and the port window is held
  # against that edge, so setup is checked at zero cycles and hold one cycle earlier. The
  # block's bench asserts that each lane's data changes only on its forwarded clock's rising
  # edge and that the forwarded clock follows its lane clock edge for edge.
  set lane_data [get_ports [list ${port}_lane0_data* ${port}_lane1_data* ${port}_lane2_data*]]
  set_multicycle_path 0 -setup -to $lane_data
  set_multicycle_path -1 -hold -to $lane_data
}

# CROSSINGS INSIDE THE COPIES
# Flat timing sees the synchronizers of each copy, which the block bounds by the faster period
# of the two clocks and checks for no hold (TXGB specification, section Crossings). A timing
# model shows none of them, so nothing is set on it.
proc bound_crossing {from to bound} {
  set_max_delay $bound -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to
}

set core_lane01_bound [expr {min($core_period, $lane01_period)}]
set core_lane2_bound [expr {min($core_period, $lane2_period)}]
set core_ring_bound [expr {min($core_period, $ring_period)}]
foreach port {port0 port1} {
  set copy u_$port
  if {![llength [get_cells -quiet $copy/u_fifo0.wr_gray*]]} {
    continue
  }
  set lane01_clock [get_clocks ${port}_lane01_clk]
  set lane2_clock [get_clocks ${port}_lane2_clk]

  # Gray write and read pointers into the synchronizers of the other side
  bound_crossing [get_cells [list $copy/u_fifo0.wr_gray* $copy/u_fifo1.wr_gray*]] \
    [get_cells [list $copy/u_fifo0.u_wr_ptr_sync.* $copy/u_fifo1.u_wr_ptr_sync.*]] $core_lane01_bound
  bound_crossing [get_cells $copy/u_fifo2.wr_gray*] [get_cells $copy/u_fifo2.u_wr_ptr_sync.*] $core_lane2_bound
  bound_crossing [get_cells [list $copy/u_fifo0.rd_gray* $copy/u_fifo1.rd_gray*]] \
    [get_cells [list $copy/u_fifo0.u_rd_ptr_sync.* $copy/u_fifo1.u_rd_ptr_sync.*]] $core_lane01_bound
  bound_crossing [get_cells $copy/u_fifo2.rd_gray*] [get_cells $copy/u_fifo2.u_rd_ptr_sync.*] $core_lane2_bound

  # Run, lane and ring flags into their synchronizers
  bound_crossing [get_clocks core_clk] [get_cells $copy/u_lane01_out.u_run_sync.*] $core_lane01_bound
  bound_crossing [get_clocks core_clk] [get_cells $copy/u_lane2_out.u_run_sync.*] $core_lane2_bound
  bound_crossing $lane01_clock [get_cells $copy/u_link.u_lane01_sync.*] $core_lane01_bound
  bound_crossing $lane2_clock [get_cells $copy/u_link.u_lane2_sync.*] $core_lane2_bound
  bound_crossing [get_clocks ring_clk] [get_cells $copy/u_link.u_ring_sync.*] $core_ring_bound
  bound_crossing [get_clocks core_clk] [get_cells $copy/u_ring.u_core_sync.*] $core_ring_bound

  # Configuration and status words, held stable while the synchronized request loads them
  bound_crossing [get_clocks ring_clk] [get_cells $copy/u_link.config_copy*] $core_ring_bound
  bound_crossing [get_clocks core_clk] [get_cells $copy/u_ring.snapshot*] $core_ring_bound
}
