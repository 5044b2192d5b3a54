# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only. Each level links either the register
# file or the SRAM as its bank, so the list is taken quietly.
set typical_macros [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# TRANSPORT LINK
set core_io [at_mean_arrival core_clk]
set_input_delay {*}$core_io -max 450 [get_ports {tl_data* tl_ctrl* tl_valid}]
set_input_delay {*}$core_io -min 0 [get_ports {tl_data* tl_ctrl* tl_valid}]
set_output_delay {*}$core_io -max 500 [get_ports tl_credit]
set_output_delay {*}$core_io -min 0 [get_ports tl_credit]

# REGISTER RING
set ring_io [at_mean_arrival ring_clk]
set_input_delay {*}$ring_io -max 4000 [get_ports {ring_in ring_capture ring_shift ring_update}]
set_input_delay {*}$ring_io -min 0 [get_ports {ring_in ring_capture ring_shift ring_update}]
set_output_delay {*}$ring_io -max 4000 [get_ports ring_out]
set_output_delay {*}$ring_io -min 0 [get_ports ring_out]

# SCAN PORTS
# Chains 0 to 8 shift on core_clk, 9 on lane01_clk, 10 on lane2_clk and 11 on ring_clk.
set scan_share 0.4
foreach {clock period ports} [list \
    core_clk $core_period {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]} \
    lane01_clk $lane01_period {scan_in[9]} \
    lane2_clk $lane2_period {scan_in[10]} \
    ring_clk $ring_period {scan_in[11]}] {
  set scan_io [at_mean_arrival $clock]
  set_input_delay {*}$scan_io -max [expr {$scan_share * $period}] [get_ports $ports]
  set_input_delay {*}$scan_io -min 0 [get_ports $ports]
  set outputs [string map {scan_in scan_out} $ports]
  set_output_delay {*}$scan_io -max [expr {$scan_share * $period}] [get_ports $outputs]
  set_output_delay {*}$scan_io -min 0 [get_ports $outputs]
}

# RESETS
# Each reset port is asserted asynchronously and released through the two-stage synchronizer
# of its domain, so only a bound of one period of that domain applies and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $lane01_period -ignore_clock_latency -from [get_ports lane01_rst_n]
set_false_path -hold -from [get_ports lane01_rst_n]
set_max_delay $lane2_period -ignore_clock_latency -from [get_ports lane2_rst_n]
set_false_path -hold -from [get_ports lane2_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
set core_lane01_bound [expr {min($core_period, $lane01_period)}]
set core_lane2_bound [expr {min($core_period, $lane2_period)}]
set core_ring_bound [expr {min($core_period, $ring_period)}]

# Gray write pointers into the lane synchronizers. The bound is the faster period, so that a
# pointer never arrives with bits of two values, and hold has no meaning between the clocks.
set_max_delay $core_lane01_bound -ignore_clock_latency -from [get_cells {u_fifo0.wr_gray* u_fifo1.wr_gray*}] -to [get_cells {u_fifo0.u_wr_ptr_sync.* u_fifo1.u_wr_ptr_sync.*}]
set_false_path -hold -from [get_cells {u_fifo0.wr_gray* u_fifo1.wr_gray*}] -to [get_cells {u_fifo0.u_wr_ptr_sync.* u_fifo1.u_wr_ptr_sync.*}]
set_max_delay $core_lane2_bound -ignore_clock_latency -from [get_cells u_fifo2.wr_gray*] -to [get_cells u_fifo2.u_wr_ptr_sync.*]
set_false_path -hold -from [get_cells u_fifo2.wr_gray*] -to [get_cells u_fifo2.u_wr_ptr_sync.*]

# Gray read pointers into the core synchronizers, bounded by the faster period for the same reason.
set_max_delay $core_lane01_bound -ignore_clock_latency -from [get_cells {u_fifo0.rd_gray* u_fifo1.rd_gray*}] -to [get_cells {u_fifo0.u_rd_ptr_sync.* u_fifo1.u_rd_ptr_sync.*}]
set_false_path -hold -from [get_cells {u_fifo0.rd_gray* u_fifo1.rd_gray*}] -to [get_cells {u_fifo0.u_rd_ptr_sync.* u_fifo1.u_rd_ptr_sync.*}]
set_max_delay $core_lane2_bound -ignore_clock_latency -from [get_cells u_fifo2.rd_gray*] -to [get_cells u_fifo2.u_rd_ptr_sync.*]
set_false_path -hold -from [get_cells u_fifo2.rd_gray*] -to [get_cells u_fifo2.u_rd_ptr_sync.*]

# Run flags into the lane synchronizers. Single bits, bounded so that a flag lands within one
# cycle of the faster clock.
set_max_delay $core_lane01_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_lane01_out.u_run_sync.*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_lane01_out.u_run_sync.*]
set_max_delay $core_lane2_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_lane2_out.u_run_sync.*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_lane2_out.u_run_sync.*]

# Lane reset, stopped and underrun toggle flags into the core synchronizers. Single bits,
# bounded as the run flags.
set_max_delay $core_lane01_bound -ignore_clock_latency -from [get_clocks lane01_clk] -to [get_cells u_link.u_lane01_sync.*]
set_false_path -hold -from [get_clocks lane01_clk] -to [get_cells u_link.u_lane01_sync.*]
set_max_delay $core_lane2_bound -ignore_clock_latency -from [get_clocks lane2_clk] -to [get_cells u_link.u_lane2_sync.*]
set_false_path -hold -from [get_clocks lane2_clk] -to [get_cells u_link.u_lane2_sync.*]

# Configuration and status requests and acknowledges into the synchronizers of the other side.
set_max_delay $core_ring_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells u_link.u_ring_sync.*]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_link.u_ring_sync.*]
set_max_delay $core_ring_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_ring.u_core_sync.*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_ring.u_core_sync.*]

# Configuration and status words, held stable while the synchronized request loads them.
# The bound keeps them well inside the two synchronizer cycles of the request.
set_max_delay $core_ring_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells u_link.config_copy*]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_link.config_copy*]
set_max_delay $core_ring_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_ring.snapshot*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_ring.snapshot*]
