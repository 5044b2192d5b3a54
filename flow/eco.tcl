set previous_stage route
set timing_corners {ss ff tt}
set layout_flavours {SL}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/lanes.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/modes.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $build_dir/eco
file mkdir $eco_dir

load_timing_modes
foreach scene $all_scenes {
  read_spef -corner $scene $build_dir/route/txgb_final_[lindex [split $scene _] end].spef
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $state
}
set report_lines {}
set chain_choices [chain_candidates $lane_delay_choices [llength $lane_delay_cells]]
set lane_inverters [lane_output_inverters]

# The changes of a round are routed and extracted before the next round looks
# again, since the new cells' pins move the wires a little.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set before [cell_state]

  # FORWARDED CLOCK BALANCE
  # A lane whose window has less than its margin, after the bias, is balanced
  # again on the extracted wires. Flavours keep every pin where it is, and the chain cells
  # fit their slots, so no other cell moves.
  foreach {prefix bits} $lane_ports clock {fwd0 fwd1 fwd2} {
    set least ""
    dict for {scene slacks} [lane_window_slacks $clock $func_scenes] {
      lassign $slacks setup hold
      foreach slack [list [expr {$setup + $lane_timing_bias}] [expr {$hold - $lane_timing_bias}]] {
        if {$least eq "" || $slack < $least} {
          set least $slack
        }
      }
    }
    if {$least >= $lane_window_margin} {
      lappend report_lines [format "round %d forwarded %s least_slack_ps %.1f kept" $round $prefix $least]
      continue
    }
    lassign [balance_lane $prefix $bits $clock $func_scenes $lane_flavours $chain_choices $lane_timing_bias] \
      least flavours cells start
    lappend report_lines [format "round %d forwarded %s least_slack_ps %.1f flavours %s chain %s was %s" $round $prefix \
      $least [join $flavours ,] [join $cells ,] [join $start ,]]
  }

  # REPAIR
  # The lane data paths stay out of repair, as in the earlier stages.
  set_disable_timing $lane_inverters
  set violations 0
  foreach scene $all_scenes {
    foreach side {max min} {
      set path [lindex [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] 0]
      if {$path ne "" && [get_property $path slack] < 0} {
        incr violations
      }
    }
  }
  if {$violations} {
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
  }
  unset_disable_timing $lane_inverters

  # CHANGED CELLS
  set after [cell_state]
  set touched_nets {}
  set changed 0
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched_nets} {
        lappend touched_nets $net
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      incr changed
    }
  }
  lappend report_lines "round $round changed_cells $changed rerouted_nets [llength $touched_nets]"
  if {!$changed} {
    break
  }

  # INCREMENTAL ROUTE
  # Unchanged cells are locked while the new and resized ones are legalized,
  # except those that a grown cell now overlaps, and the wires of every net
  # whose pins changed or moved are routed again.
  remove_fillers
  global_route -start_incremental
  set grown {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend grown [[$block findInst $name] getBBox]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name] ||
        [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set overlapped 0
    foreach other $grown {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        set overlapped 1
      }
    }
    if {!$overlapped} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name state} [cell_state] {
    if {[dict exists $after $name] && [dict get $after $name] ne $state} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched_nets} {
          lappend touched_nets $net
        }
      }
    }
  }
  foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/txgb_eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  filler_placement $fill_cells
  global_connect

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_dir/txgb_eco_round.spef
  foreach scene $all_scenes {
    read_spef -corner $scene $eco_dir/txgb_eco_round.spef
  }
}
file delete $eco_dir/txgb_eco_round.spef
check_placement

# PORT NET NAMES
# The clock-tree stage moves each buffered port onto a new net and leaves the
# port's own name on the net beyond the buffer. A netlist written from the DEF
# then joins the port to that far net, so each port's net takes the port's
# name back before the results are written.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getName] eq $name} {
    continue
  }
  set far_net [$block findNet $name]
  if {$far_net ne "NULL"} {
    $far_net rename "[string map {[ _ ] {}} $name]_core"
  }
  $port_net rename $name
}

# EDGE BANDS
if {$edge_band > 0} {
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
}

# RESULTS
write_db [dict get $stage_databases eco]
write_def $eco_dir/txgb_eco.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $eco_dir/txgb_eco.v

drt::check_drc -output_file $eco_dir/txgb_eco_drc.rpt
set drc_count [drc_markers $eco_dir/txgb_eco_drc.rpt]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $timing_corners {
  write_spef $eco_dir/txgb_eco_$corner.spef
}
foreach scene $all_scenes {
  read_spef -corner $scene $eco_dir/txgb_eco_[lindex [split $scene _] end].spef
}

# REPORTS
set report [open $eco_dir/txgb_eco.rpt w]
foreach line [concat $report_lines [clock_tree_lines $func_scenes] [lane_lines $func_scenes] [timing_lines $all_scenes] [area_lines]] {
  puts $report $line
}
puts $report "router_violations $drc_count"
puts $report [format "runtime_s %.1f" [expr {([clock milliseconds] - $flow_start) / 1000.0}]]
close $report

set timing_report $eco_dir/txgb_eco_timing.rpt
file delete $timing_report
foreach scene $all_scenes {
  foreach clock [all_clocks] {
    report_checks -scenes $scene -path_group [get_name $clock] -path_delay min_max -group_path_count 2 \
      -format full_clock_expanded -fields {slew capacitance} -digits 1 >> $timing_report
  }
}
