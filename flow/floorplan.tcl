set previous_stage ""
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/geometry.tcl

set block [ord::get_db_block]
file mkdir $build_dir/floorplan

# AREA FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $macro_masters} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
  } elseif {[$master isBlock]} {
    error "block [$inst getName] of [$master getName] has no place in the floorplan"
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# OUTLINE
set core_width [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "Cells %.1f um2, macros %.1f um2, utilization %.1f %%" $cell_area $macro_area $utilization]

# PINS
# West: transport link centred on the core, its clock and reset in the middle.
set west_pins [concat [bus_bits tl_data 127 64] [bus_bits tl_ctrl 3 0] \
  tl_valid core_clk core_rst_n tl_credit [bus_bits tl_data 63 0]]

# East, north to south: lane 2, lane 0, lane 1. Each forwarded clock stands in
# the middle of its data pins, lane2_clk beside it and lane01_clk between lanes 0 and 1.
set lane2_pins [concat [bus_bits lane2_data 63 32] lane2_rst_n lane2_fwd_clk lane2_clk [bus_bits lane2_data 31 0]]
set lane0_pins [concat [bus_bits lane0_data 79 40] lane0_fwd_clk [bus_bits lane0_data 39 0]]
set lane1_pins [concat [bus_bits lane1_data 79 40] lane1_fwd_clk [bus_bits lane1_data 39 0]]
set east_pins [concat $lane2_pins $lane0_pins lane01_clk lane01_rst_n $lane1_pins]

set north_pins {ring_clk ring_rst_n ring_in ring_capture ring_shift ring_update ring_out}

set track_offset 0.012            ;# M4 and M5 tracks
set track_pitch 0.048
set core_centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set core_centre_y [expr {($core_y0 + $core_y1) / 2.0}]

set west_step [snap_down [expr {0.8 * $core_height / ([llength $west_pins] - 1)}] $track_pitch]
set west_start [expr {$track_offset + [snap_near [expr {$core_centre_y + $west_step * ([llength $west_pins] - 1) / 2.0 - $track_offset}] $track_pitch]}]
place_edge_pins west $west_pins $west_start $west_step $pin_layer_side

set east_step [snap_down [expr {0.92 * $core_height / ([llength $east_pins] - 1)}] $track_pitch]
set east_start [expr {$track_offset + [snap_near [expr {$core_centre_y + $east_step * ([llength $east_pins] - 1) / 2.0 - $track_offset}] $track_pitch]}]
place_edge_pins east $east_pins $east_start $east_step $pin_layer_side

set north_step 1.728
set north_start [expr {$track_offset + [snap_near [expr {$core_centre_x - $north_step * ([llength $north_pins] - 1) / 2.0}] $track_pitch]}]
place_edge_pins north $north_pins $north_start $north_step $pin_layer_top

# South: scan_in and scan_out of each core_clk chain below the strip of the
# core that the chain will cover, west to east, and the test controls mid-way.
set core_chains [dict get $scan_domains core_clk]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip_x [expr {$track_offset + [snap_near [expr {$core_x0 + ($chain + 0.5) * $core_width / $core_chains}] $track_pitch]}]
  lappend strip_centres $strip_x
  place_edge_pins south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {$strip_x - 0.432}] 0.864 $pin_layer_top
}
set middle_x [lindex $strip_centres [expr {$core_chains / 2}]]
place_edge_pins south [list test_mode scan_en] [expr {$middle_x - 1.728}] 3.456 $pin_layer_top
place_edge_pins south [list "scan_in\[11\]" "scan_out\[11\]"] [expr {$middle_x - 3.456}] 6.912 $pin_layer_top
place_edge_pins south [list "scan_in\[9\]" "scan_out\[9\]" "scan_in\[10\]" "scan_out\[10\]"] \
  [expr {[lindex $strip_centres end] + 2.592}] 0.864 $pin_layer_top

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {FIRM FIXED LOCKED} && [$bterm getSigType] ni {POWER GROUND}} {
    error "pin [$bterm getName] has no place on the floorplan ([$bterm getFirstPinPlacementStatus])"
  }
}

# MACROS
# The level sets the channels beside the bank and FIFO columns. Macro corners
# sit on the site and M5 grid in x and on the M4 grid in y, so that their M4
# pins meet the routing tracks.
set macro_grid_x 0.432
set macro_grid_y 0.048

set banks {}
set fifo_rams {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {u_ingress[./].*u_bank(\d)} $name -> bank]} {
    dict set banks $bank $inst
  } elseif {[regexp {u_fifo(\d)[./].*u_ram(\d)} $name -> lane half]} {
    dict set fifo_rams $lane$half $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}

# Ingress banks: two columns of two near the west edge, pins facing east (MY).
# Banks of a column stand just far enough apart for their grids not to meet.
# Where the level turns the pins outward, the west column faces west (R0)
# toward the input register, back to back with the east column, and the
# channel between them goes.
set bank_width [microns [[[dict get $banks 0] getMaster] getWidth]]
set bank_height [microns [[[dict get $banks 0] getMaster] getHeight]]
set bank_gap [snap_up [expr {2.0 * $macro_grid_halo}] $macro_grid_y]
set west_column [snap_up [expr {$core_x0 + $bank_channel}] $macro_grid_x]
if {$bank_pins_outward} {
  set east_column [snap_up [expr {$west_column + $bank_width + 2.0 * $macro_grid_halo}] $macro_grid_x]
  set west_orientation R0
} else {
  set east_column [snap_up [expr {$west_column + $bank_width + $bank_channel}] $macro_grid_x]
  set west_orientation MY
}
set bank_low [snap_near [expr {$core_centre_y - $bank_height - $bank_gap / 2.0}] $macro_grid_y]
set bank_high [expr {$bank_low + $bank_height + $bank_gap}]
place_block [dict get $banks 0] $west_column $bank_high $west_orientation
place_block [dict get $banks 2] $west_column $bank_low $west_orientation
place_block [dict get $banks 1] $east_column $bank_high MY
place_block [dict get $banks 3] $east_column $bank_low MY

# Lane FIFOs: upright west of the output registers, pins facing west (R0), each
# lane centred on its forwarded clock pin. Lane 2 takes the outer column where
# the core is tall enough, else a third column beside lane 0.
set fifo_width [microns [[[dict get $fifo_rams 00] getMaster] getWidth]]
set fifo_height [microns [[[dict get $fifo_rams 00] getMaster] getHeight]]
set outer_column [snap_down [expr {$core_x1 - $fifo_channel - $fifo_width}] $macro_grid_x]
set inner_column [snap_down [expr {$outer_column - $fifo_channel - $fifo_width}] $macro_grid_x]
set third_column [snap_down [expr {$inner_column - $fifo_channel - $fifo_width}] $macro_grid_x]

set lane0_low [expr {[pin_y lane0_fwd_clk] - $fifo_height / 2.0}]
set lane1_low [expr {[pin_y lane1_fwd_clk] - $fifo_height / 2.0}]
set lane2_low [expr {[pin_y lane2_fwd_clk] - $fifo_height / 2.0}]

set lane_gap [expr {2.0 * $macro_halo}]
set overlap [expr {$lane1_low + $fifo_height + $lane_gap - $lane0_low}]
if {$overlap > 0} {
  set lane0_low [expr {$lane0_low + $overlap / 2.0}]
  set lane1_low [expr {$lane1_low - $overlap / 2.0}]
}
set lane1_low [expr {max($lane1_low, $core_y0)}]
set lane0_low [expr {max($lane0_low, $lane1_low + $fifo_height + $lane_gap)}]
if {$lane1_low < $core_y0 + $lane_gap} {
  set lane1_low $core_y0
}
set lane0_low [snap_near $lane0_low $macro_grid_y]
set lane1_low [snap_near $lane1_low $macro_grid_y]

set lane2_low [expr {min($lane2_low, $core_y1 - $fifo_height)}]
if {$lane2_low > $core_y1 - $fifo_height - $lane_gap} {
  set lane2_low [expr {$core_y1 - $fifo_height}]
}
if {$lane2_low >= $lane0_low + $fifo_height + $lane_gap} {
  set lane2_column $outer_column
  set lane2_low [snap_near $lane2_low $macro_grid_y]
} else {
  set lane2_column $third_column
  set lane2_low $lane0_low
}

place_block [dict get $fifo_rams 00] $inner_column $lane0_low R0
place_block [dict get $fifo_rams 01] $outer_column $lane0_low R0
place_block [dict get $fifo_rams 10] $inner_column $lane1_low R0
place_block [dict get $fifo_rams 11] $outer_column $lane1_low R0
place_block [dict get $fifo_rams 20] $lane2_column $lane2_low R0

foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [to_dbu $core_x0] || [$box yMin] < [to_dbu $core_y0] ||
      [$box xMax] > [to_dbu $core_x1] || [$box yMax] > [to_dbu $core_y1]} {
    error "macro [$inst getName] leaves the core"
  }
}

# TAPS AND KEEP-OUTS
# Rows are cut a halo away from each macro, and pieces too short for a tap are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tapped_row_width

# SCAN FLOPS
set scan_step swap
source $flow_dir/scan.tcl

# SPARE CELLS
# Where the level has a kit grid, its groups go in before placement, after the
# flop swap, so that the spare flops join no chain.
set spare_lines {}
if {[llength $spare_grid]} {
  set db [ord::get_db]
  source $flow_dir/spares.tcl
}

# REPORT
set report [open $build_dir/floorplan/txgb_floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "cell_area_um2 %.3f" $cell_area]
puts $report [format "macro_area_um2 %.3f" $macro_area]
puts $report [format "utilization_pct %.2f" $utilization]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  puts $report [format "macro %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
foreach line $spare_lines {
  puts $report $line
}
puts $report [format "runtime_s %.1f" [expr {([clock milliseconds] - $flow_start) / 1000.0}]]
close $report

write_db [dict get $stage_databases floorplan]
