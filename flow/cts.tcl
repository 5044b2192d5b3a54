set previous_stage place
set timing_corners {ss ff tt}
set layout_flavours {SL}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/lanes.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/modes.tcl
source $flow_dir/lib/hooks.tcl
set clock_tree_hook [layout_hook clock_tree]

set block [ord::get_db_block]
set db [ord::get_db]
set cts_dir $build_dir/cts
file mkdir $cts_dir

# PORT BUFFERS
# Every port that switches meets a buffer before any logic, and repair may not
# take it out. Clocks get their trees, the lane ports are handled below, and
# test_mode is constant in each mode. A port that meets only buffers keeps
# them, unless the level asks for a buffer of its own at every input.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $unbuffered_ports ||
      [regexp {^lane\d_(data|fwd_clk)} $name]} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  if {!$logic && !($port_buffer_always && $input)} {
    continue
  }
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [$db findMaster [expr {$input ? $input_port_buffer : $output_port_buffer}]] ${base}_port_buffer]
  set port_net [odb::dbNet_create $block ${base}_port]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm [expr {$input ? "A" : "Y"}]] connect $port_net
  [$buffer findITerm [expr {$input ? "Y" : "A"}]] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr port_buffers
}
puts "Port buffers: $port_buffers"

# LANE OUTPUT STAGES
# Each data register stands in the row of its port with its inverter between
# it and the end cap, so that every bit of a lane has the same short path.
set row_end [expr {[[$block getCoreArea] xMax] - [to_dbu $end_cap_width]}]
set slot_width [tcl::mathfunc::max {*}[lmap cell $lane_delay_choices {[$db findMaster $cell] getWidth}]]
set removed_buffers 0
set keep_cells {}
set keep_nets {}
set tree_skips {}
set lane_roots {}
foreach {prefix bits} $lane_ports {
  set registers {}
  for {set bit 0} {$bit < $bits} {incr bit} {
    lassign [build_output_stage $prefix $bit] register inverter scan_buffer buffers
    incr removed_buffers $buffers
    set y [port_centre_y "${prefix}_data\[$bit\]"]
    set x [expr {$row_end - [[$inverter getMaster] getWidth]}]
    place_in_row $inverter $x $y
    set x [expr {$x - [[$register getMaster] getWidth]}]
    place_in_row $register $x $y
    set x [expr {$x - [[$scan_buffer getMaster] getWidth]}]
    place_in_row $scan_buffer $x $y
    lappend registers $register
    lappend keep_cells $register $inverter $scan_buffer
    lappend keep_nets [[$register findITerm QN] getNet] [[$inverter findITerm Y] getNet]
  }

  # LANE CLOCK
  # One lane driver in the row of the forwarded clock port clocks every register
  # of the lane and feeds the chain to the port driver. Data and forwarded clock
  # part at that driver's net, so the derates weigh only on the register, its
  # inverter and the chain. Each chain cell has a slot wide enough for any of the
  # cells that balancing may choose.
  set port_net [[$block findBTerm ${prefix}_fwd_clk] getNet]
  set driver [[$port_net getFirstOutput] getInst]
  set root_net [[$driver findITerm A] getNet]
  set lane_driver [odb::dbInst_create $block [$db findMaster $lane_clock_driver] ${prefix}_lane_driver]
  set lane_net [odb::dbNet_create $block ${prefix}_lane_clock]
  [$lane_driver findITerm Y] connect $lane_net
  lappend keep_cells $lane_driver
  lappend lane_roots $prefix $lane_driver $root_net
  lappend tree_skips $lane_net
  foreach register $registers {
    set clock_pin [$register findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $lane_net
  }

  # The port driver of the wrapper is a small buffer whose delay would all be
  # unshared path, so it takes a fast cell of the same function.
  $driver swapMaster [$db findMaster $lane_port_driver]

  [$driver findITerm A] disconnect
  set previous $lane_net
  set chain {}
  foreach cell $lane_delay_cells {
    set index [llength $chain]
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_fwd_delay_$index]
    set net [odb::dbNet_create $block ${prefix}_fwd_clock_$index]
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $net
    lappend chain $inst
    lappend keep_nets $previous
    set previous $net
  }
  [$driver findITerm A] connect $previous
  lappend keep_nets $previous $port_net

  # The forwarded clock runs a detour through the middle of the chain and to the
  # port driver. Wire delay is the same at every corner while the cells scale
  # as the registers do, so the detour keeps the data inside its window at the
  # slow and the fast corner at once.
  set y [port_centre_y ${prefix}_fwd_clk]
  set detour [to_dbu [dict get $lane_detours $prefix]]
  set x [expr {$row_end - [[$driver getMaster] getWidth]}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set far_x [expr {$x - round([to_dbu $detour_column_offset] / double($site_width)) * $site_width}]
  place_in_row $driver [expr {$detour ? $far_x : $x}] [expr {$y + $detour}]
  set near_x $x
  foreach inst [lreverse $chain] index [lreverse [lsearch -all $chain *]] {
    set near_x [expr {$near_x - $slot_width}]
    if {$detour && $index % 2} {
      set far_x [expr {$far_x - $slot_width}]
      place_in_row $inst $far_x [expr {$y + $detour}]
    } else {
      place_in_row $inst $near_x $y
    }
  }
  set x [expr {$near_x - [[$lane_driver getMaster] getWidth]}]
  place_in_row $lane_driver $x $y
  lappend keep_cells $driver {*}$chain
  lappend tree_skips {*}[lmap inst $chain {[$inst findITerm Y] getNet}]
}
puts "Lane output stages: [llength $keep_cells] cells placed, $removed_buffers buffers taken out of output paths"

# The lane clock nets run the length of the lane and get a rule of wide wires
# on the clock layers. Next to the pins the router keeps the plain width.
set clock_range [string map {- :} $clock_layers]
create_ndr -name lane_leaf -width [list $clock_range $lane_leaf_width] -spacing [list $clock_range $lane_leaf_spacing]
foreach {prefix bits} $lane_ports {
  assign_ndr -ndr lane_leaf -net ${prefix}_lane_clock
}

foreach inst $keep_cells {
  $inst setDoNotTouch 1
}
foreach net $keep_nets {
  $net setDoNotTouch 1
}
detailed_placement
global_connect

# MACRO CLOCK PINS
# The macros' clock pins are taken off the clock nets, so that the tree
# builder does not give them a tree of their own, and are hung on the register
# tree afterwards. A pin behind a clock gate keeps its gate, and the gate's
# clock pin is taken off instead. Where the level builds its macro gates into
# the tree, each gate takes the stronger cell and stands at its pin before the
# tree is built, and the tree takes the gate as a sink with the time behind it.
set macro_clock_pins {}
set leaf_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk clk}} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    set gated [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
    if {$gated && $macro_gates_in_tree} {
      set gate [$driver getInst]
      set box [$iterm getBBox]
      $gate swapMaster [$db findMaster $macro_gate_cell]
      $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $gate setPlacementStatus PLACED
      lappend leaf_gates [$gate getName]
    } elseif {$gated} {
      set gate_clock [[$driver getInst] findITerm CLK]
      lappend macro_clock_pins [list $iterm [$gate_clock getNet] [$driver getInst]]
      $gate_clock disconnect
    } else {
      lappend macro_clock_pins [list $iterm [$iterm getNet] ""]
      $iterm disconnect
    }
  }
}

# CLOCK TREE
# Clock wires are priced as M5, on which the trunks run, rather than the
# platform's mean of all layers.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set_cts_config -skip_nets [lmap net $tree_skips {$net getName}]
if {[llength $leaf_gates]} {
  detailed_placement
}
source $clock_tree_hook

# MACROS ON THE REGISTER TREE
# Each macro clock pin gets a copy of the nearest leaf cell of its clock, fed
# from the same net, so that it is clocked with the registers around it and
# with the same polarity through the tree's inverters. A leaf cell drives no
# other buffer or inverter of the tree.
proc tree_cell {inst} {
  return [expr {![$inst isDoNotTouch] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]}]
}

proc tree_leaves {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![tree_cell $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set leaf 1
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [tree_cell [$load getInst]]} {
          set leaf 0
        }
      }
      if {$leaf} {
        lappend leaves $inst
      } else {
        lappend nets $output
      }
    }
  }
  return $leaves
}

# A gated pin's gate takes the place of the copy, at the pin. The RTL's gate
# cell is the smallest, which drives a register file's 25 fF clock pin with
# about 390 ps of slew at SS against the limit of 320 ps, so it takes a
# stronger gate of the same function here.
set macro_buffers 0
set macro_gates 0
set hung_gates {}
foreach entry $macro_clock_pins {
  lassign $entry iterm root_net gate
  set macro [$iterm getInst]
  set key "[$macro getName] [$root_net getName]"
  if {$gate eq "" && [info exists hung($key)]} {
    $iterm connect $hung($key)
    continue
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf [tree_leaves $root_net] {
    lassign [centre_of $leaf] x y
    set distance [expr {abs([to_dbu $x] - $pin_x) + abs([to_dbu $y] - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer of [$root_net getName] for [$macro getName]"
  }
  set leaf [lindex $nearest 1]
  set feed_net [[$leaf findITerm A] getNet]
  if {$gate ne ""} {
    [$gate findITerm CLK] connect $feed_net
    $gate swapMaster [$db findMaster $macro_gate_cell]
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    lappend hung_gates $gate $root_net
    incr macro_gates
    continue
  }
  set name "[string map {. _} [$macro getName]]_[$root_net getName]"
  set buffer [odb::dbInst_create $block [$leaf getMaster] ${name}_driver]
  set net [odb::dbNet_create $block ${name}_clock]
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set hung($key) $net
  incr macro_buffers
}
puts "Macro clock pins: [llength $macro_clock_pins] on $macro_buffers drivers and $macro_gates gates"

# LANE DRIVERS ON THE TREE
# The tree builder does not see the time behind the lane drivers, so
# each lane driver is hung on the tree afterwards, at the net of the right
# polarity where the lane's registers come closest to the mean of the others.
proc tree_nets {root_net} {
  set found [list $root_net]
  set nets [list [list $root_net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![tree_cell $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set output_inverted [expr {$inverted ^ [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]}]
      if {!$output_inverted} {
        lappend found $output
      }
      lappend nets [list $output $output_inverted]
    }
  }
  return $found
}

proc mean_latency {pins clock scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.]+):(-?\[0-9.]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  return [expr {$total / max($count, 1)}]
}

set lane_hang_lines {}
foreach {prefix lane_driver root_net} $lane_roots {
  set clock [get_clocks [$root_net getName]]
  set other_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend other_pins $pin
    }
  }
  set lane_pins {}
  foreach iterm [[$block findNet ${prefix}_lane_clock] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend lane_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set target [mean_latency $other_pins [$root_net getName] [lindex $timing_corners 0]]
  set best ""
  $lane_driver setDoNotTouch 0
  foreach net [tree_nets $root_net] {
    [$lane_driver findITerm A] connect $net
    estimate_parasitics -placement
    set offset [expr {[mean_latency $lane_pins [$root_net getName] [lindex $timing_corners 0]] - $target}]
    if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
      set best [list $offset $net]
    }
    [$lane_driver findITerm A] disconnect
  }
  [$lane_driver findITerm A] connect [lindex $best 1]
  $lane_driver setDoNotTouch 1
  lappend lane_hang_lines [format "lane_driver %s net %s offset_ps %.1f" $prefix [[lindex $best 1] getName] [lindex $best 0]]
}

# MACRO GATES ON THE TREE
# A gate is slower than the leaf cell whose place it takes, and no tree level gives the
# arrival that it needs, so each gate is tried on every tree net of the registers' polarity
# with a pin within macro_gate_reach of it. It stays on the nearest net that brings its
# output within macro_gate_tolerance of the mean arrival at the registers of its clock, or
# else on the net that comes closest, because a far net costs clock wire on the upper
# layers.
set macro_gate_lines {}
if {[llength $hung_gates]} {
  set scene [lindex $timing_corners 0]
  set reach [to_dbu $macro_gate_reach]
  foreach {gate root_net} $hung_gates {
    set clock [$root_net getName]
    if {![info exists targets($clock)]} {
      estimate_parasitics -placement
      set register_pins {}
      foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
          lappend register_pins $pin
        }
      }
      set targets($clock) [mean_latency $register_pins $clock $scene]
      set candidates($clock) [lmap net [tree_nets $root_net] {expr {[$net getFirstOutput] eq "NULL" ? [continue] : $net}}]
    }
    set name [$gate getName]
    set clock_pin [$gate findITerm CLK]
    lassign [centre_of $gate] gate_x gate_y
    set tried {}
    foreach net $candidates($clock) {
      set distance ""
      foreach iterm [$net getITerms] {
        lassign [centre_of [$iterm getInst]] x y
        set pin_distance [expr {abs([to_dbu $x] - [to_dbu $gate_x]) + abs([to_dbu $y] - [to_dbu $gate_y])}]
        if {$distance eq "" || $pin_distance < $distance} {
          set distance $pin_distance
        }
      }
      if {$distance eq "" || $distance > $reach} {
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      set offset [expr {[mean_latency [list [get_pins $name/GCLK]] $clock $scene] - $targets($clock)}]
      lappend tried [list $offset $net $distance]
    }
    if {![llength $tried]} {
      error "no tree net of $clock within reach of $name"
    }
    set within [lmap entry $tried {expr {abs([lindex $entry 0]) <= $macro_gate_tolerance ? $entry : [continue]}}]
    if {[llength $within]} {
      set best [lindex [lsort -real -index 2 $within] 0]
    } else {
      set best ""
      foreach entry $tried {
        if {$best eq "" || abs([lindex $entry 0]) < abs([lindex $best 0])} {
          set best $entry
        }
      }
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $best 1]
    lappend macro_gate_lines [format "macro_gate %s net %s offset_ps %.1f" $name [[lindex $best 1] getName] [lindex $best 0]]
  }
}

detailed_placement
global_connect

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival. Shift mode
# gets scenes of its own, so that hold repair covers the scan paths.
set ::clock_tree_built 1
estimate_parasitics -placement
load_timing_modes

# REPAIR
# The lane data paths are balanced by hand further on. Their inverters are cut
# from timing while the rest is repaired, so that repair spends nothing on them.
estimate_parasitics -placement
set lane_inverters [lane_output_inverters]
set_disable_timing $lane_inverters
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_disable_timing $lane_inverters
detailed_placement
global_connect
check_placement

# FORWARDED CLOCK BALANCE
estimate_parasitics -placement
set chain_choices [chain_candidates $lane_delay_choices [llength $lane_delay_cells]]
set balance_lines {}
foreach {prefix bits} $lane_ports clock {fwd0 fwd1 fwd2} {
  lassign [balance_lane $prefix $bits $clock $func_scenes $lane_flavours $chain_choices $lane_timing_bias] least flavours cells
  lappend balance_lines [format "forwarded %s least_slack_ps %.1f flavours %s chain %s" $prefix $least [join $flavours ,] [join $cells ,]]
}

# REPORTS
estimate_parasitics -placement
set report [open $cts_dir/txgb_cts.rpt w]
foreach line [concat [clock_tree_lines $func_scenes] $lane_hang_lines $macro_gate_lines $balance_lines [timing_lines $all_scenes]] {
  puts $report $line
}
foreach line [area_lines] {
  puts $report $line
}
puts $report [format "runtime_s %.1f" [expr {([clock milliseconds] - $flow_start) / 1000.0}]]
close $report

set timing_report $cts_dir/txgb_cts_timing.rpt
file delete $timing_report
foreach scene $all_scenes {
  report_checks -scenes $scene -path_delay min_max -group_path_count 2 -format full_clock_expanded \
    -fields {slew capacitance} -digits 1 >> $timing_report
}

# RESULTS
write_db [dict get $stage_databases cts]
write_def $cts_dir/txgb_cts.def
write_verilog -remove_cells [list $tap_cell] $cts_dir/txgb_cts.v
