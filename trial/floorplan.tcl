set previous_stage ""
source [file join [file dirname [info script]] setup.tcl]
source $trial_dir/../flow/lib/geometry.tcl

set block [ord::get_db_block]
file mkdir $build_dir/floorplan

# OUTLINE
# The top holds no cells. Rows come with the floorplan and are removed again.
set master [[ord::get_db] findMaster $block_master]
set block_width [microns [$master getWidth]]
set block_height [microns [$master getHeight]]
set die_width [expr {2.0 * $margin + $block_width}]
set die_height [expr {2.0 * $margin + $channel + 2.0 * $block_height}]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um" $die_width $die_height]

# COPIES
# u_port1 at the south margin, u_port0 above the channel.
set copy_y [dict create u_port1 $margin u_port0 [expr {$margin + $block_height + $channel}]]
foreach {name orientation} $copies {
  place_block [$block findInst $name] $margin [dict get $copy_y $name] $orientation
}

# PINS
# A port whose net meets one copy, at a pin with nothing but the die edge in
# front of it, stands opposite that pin on its layer. Every other port (shared
# nets, and the ring pins that face the channel) is placed on the west edge
# beside the channel, so that no net has to cross a copy.
set pin_sizes [dict create west {0.084 0.024} east {0.084 0.024} north {0.024 0.084} south {0.024 0.084}]
set die [$block getDieArea]
set shared_ports {}
foreach bterm [$block getBTerms] {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    lappend shared_ports [$bterm getName]
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  set inst_box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {[$pin_box xMin] == [$inst_box xMin]} {
    set edge west
    set front [list [$die xMin] [$pin_box yMin] [$pin_box xMin] [$pin_box yMax]]
    set location [list [microns [$die xMin]] $y]
  } elseif {[$pin_box xMax] == [$inst_box xMax]} {
    set edge east
    set front [list [$pin_box xMax] [$pin_box yMin] [$die xMax] [$pin_box yMax]]
    set location [list [microns [$die xMax]] $y]
  } elseif {[$pin_box yMax] == [$inst_box yMax]} {
    set edge north
    set front [list [$pin_box xMin] [$pin_box yMax] [$pin_box xMax] [$die yMax]]
    set location [list $x [microns [$die yMax]]]
  } elseif {[$pin_box yMin] == [$inst_box yMin]} {
    set edge south
    set front [list [$pin_box xMin] [$die yMin] [$pin_box xMax] [$pin_box yMin]]
    set location [list $x [microns [$die yMin]]]
  } else {
    error "pin [$iterm getName /] is not on an edge of its copy"
  }
  set blocked 0
  foreach other [$block getInsts] {
    set box [$other getBBox]
    lassign $front x0 y0 x1 y1
    if {$other ne $inst && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set blocked 1
    }
  }
  if {$blocked} {
    lappend shared_ports [$bterm getName]
    continue
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size [dict get $pin_sizes $edge] \
    -force_to_die_boundary
}

# Shared pins: centred on the channel, north to south in name order.
set track_offset 0.012
set track_pitch 0.048
set channel_centre [expr {$margin + $block_height + $channel / 2.0}]
set shared_ports [lsort $shared_ports]
set shared_start [expr {$track_offset + [snap_near [expr {$channel_centre + $shared_pin_step * ([llength $shared_ports] - 1) / 2.0 - $track_offset}] $track_pitch]}]
foreach name $shared_ports {
  place_pin -pin_name $name -layer $pin_layer_side -location [list 0 $shared_start] \
    -pin_size [dict get $pin_sizes west] -force_to_die_boundary
  set shared_start [expr {$shared_start - $shared_pin_step}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {FIRM FIXED LOCKED}} {
    error "pin [$bterm getName] has no place on the floorplan"
  }
}

# REPORT
set report [open $build_dir/floorplan/txgb_pair_floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
foreach {name orientation} $copies {
  set box [[$block findInst $name] getBBox]
  puts $report [format "copy %s %.3f %.3f %s" $name [microns [$box xMin]] [microns [$box yMin]] $orientation]
}
puts $report "pins [llength [$block getBTerms]] shared [llength $shared_ports] [join $shared_ports ,]"
puts $report [format "runtime_s %.1f" [expr {([clock milliseconds] - $flow_start) / 1000.0}]]
close $report

write_db [dict get $stage_databases floorplan]
