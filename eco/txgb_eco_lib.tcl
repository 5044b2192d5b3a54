# Procedures shared by the stages of release 1.3 and later. Each stage sets
# stage_label and report_lines before it sources this file.

source $flow_dir/lib/hooks.tcl
source [layout_hook wire_shapes]

proc fail {message} {
  global stage_label
  puts "$stage_label FAIL $message"
  exit 1
}

# STATE FOR THE COMPARISON
proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# One line a net: its wire's opcode count, length and box, to find the nets that routing changed.
proc wire_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set state [$net getName] none
      continue
    }
    set box [$wire getBBox]
    if {$box eq "NULL" || [catch {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]} corners]} {
      set corners {}
    }
    dict set state [$net getName] [list [$wire length] [$wire getLength] {*}$corners]
  }
  return $state
}

# Cells that were there before stand where they stood, with the same master.
# Only filler cells may go.
proc check_cells_kept {before} {
  set after [placement_state]
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      if {![string match FILLER* [lindex $state 0]]} {
        fail "cell $name was removed"
      }
    } elseif {[dict get $after $name] ne $state} {
      fail "cell $name moved or changed from $state to [dict get $after $name]"
    }
  }
}

# Nets whose wires differ from the saved state, and those of them that carry a
# clock, a forwarded clock or lane data.
proc rerouted_nets {before} {
  set rerouted {}
  dict for {name state} [wire_state] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend rerouted $name
    }
  }
  return [lsort $rerouted]
}

proc guarded_nets {names} {
  set block [ord::get_db_block]
  set guarded {}
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK" || [string match clknet* $name] || [string match *_clk* $name] ||
        [regexp {^lane[012]_(data|fwd)} $name]} {
      lappend guarded $name
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isClocked] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend guarded $name
      }
    }
  }
  return [lsort -unique $guarded]
}

# FREE SITES
# Runs of abutting filler cells in each row near a point, as
# {y orient start end {fillers}} with every filler as {start end inst}.
proc filler_runs {centre_x centre_y window} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box yMin] - $centre_y) > $window || abs([$box xMin] - $centre_x) > $window} {
      continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  set runs {}
  dict for {y fillers} $rows {
    set fillers [lsort -integer -index 0 $fillers]
    set start 0
    while {$start < [llength $fillers]} {
      set end $start
      while {$end + 1 < [llength $fillers] &&
             [lindex $fillers [expr {$end + 1}] 0] == [lindex $fillers $end 1]} {
        incr end
      }
      lappend runs [list $y [dict get $orients $y] [lindex $fillers $start 0] [lindex $fillers $end 1] \
        [lrange $fillers $start $end]]
      set start [expr {$end + 1}]
    }
  }
  return $runs
}

# Wire shapes of routed nets on the given layers near a point, by row, as
# {row_y {x_min x_max} ...}. A cell placed under one could find its pins shut
# in, since the wires that are held may not move for it.
proc routed_shapes_by_row {centre_x centre_y window layers} {
  set block [ord::get_db_block]
  set row_ys {}
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $centre_y) <= $window + [$box dy]} {
      lappend row_ys [$box yMin]
      set row_height [$box dy]
    }
  }
  set rows [dict create]
  set near [list [expr {$centre_x - $window}] [expr {$centre_y - $window}] [expr {$centre_x + $window}] [expr {$centre_y + $window}]]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set box [$wire getBBox]
    if {![box_overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [list $near]]} {
      continue
    }
    foreach box [wire_boxes $wire] {
      lassign $box layer x_min y_min x_max y_max
      if {[$layer getName] ni $layers} {
        continue
      }
      foreach row_y $row_ys {
        if {$y_max > $row_y && $y_min < $row_y + $row_height} {
          dict lappend rows $row_y [list $x_min $x_max]
        }
      }
    }
  }
  return $rows
}

# Puts a cell on the free sites nearest to a point, a margin clear of the
# cells at both ends of its run and of the blocked spans of its row, takes out the fillers under it, refills a
# partly covered filler's remainder with one-site fillers, and returns the runs
# that are left.
proc place_in_runs {inst target_x target_y runs prefix margin {blocked {}}} {
  global db report_lines
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  set index 0
  foreach run $runs {
    lassign $run y orient start end fillers
    if {$end - $start >= $width + 2 * $margin} {
      foreach filler $fillers {
        set x [lindex $filler 0]
        if {$x < $start + $margin} {
          continue
        }
        if {$x + $width > $end - $margin} {
          break
        }
        set covered 0
        if {[dict exists $blocked $y]} {
          foreach span [dict get $blocked $y] {
            if {[lindex $span 1] > $x - $margin && [lindex $span 0] < $x + $width + $margin} {
              set covered 1
              break
            }
          }
        }
        if {$covered} {
          continue
        }
        set cost [expr {abs($x + $width / 2.0 - $target_x) + abs($y + $height / 2.0 - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $x]
        }
      }
    }
    incr index
  }
  if {$best eq ""} {
    fail "no free sites for [$inst getName]"
  }
  lassign $best cost index x
  lassign [lindex $runs $index] y orient start end fillers
  set left {}
  set right {}
  set site [[$db findMaster FILLERxp5_ASAP7_75t_R] getWidth]
  set refills {}
  foreach filler $fillers {
    lassign $filler filler_start filler_end filler_inst
    if {$filler_end <= $x} {
      lappend left $filler
    } elseif {$filler_start >= $x + $width} {
      lappend right $filler
    } else {
      lappend report_lines "removed [$filler_inst getName] [[$filler_inst getMaster] getName] under [$inst getName]"
      odb::dbInst_destroy $filler_inst
      for {set at $filler_start} {$at < $filler_end} {incr at $site} {
        if {$at < $x || $at >= $x + $width} {
          lappend refills $at
        }
      }
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set count 0
  foreach at $refills {
    set filler [odb::dbInst_create $block [$db findMaster FILLERxp5_ASAP7_75t_R] "${prefix}_fill_[incr count]_[$inst getName]"]
    $filler setOrient $orient
    $filler setLocation $at $y
    $filler setPlacementStatus PLACED
    lappend report_lines "added [$filler getName] FILLERxp5_ASAP7_75t_R beside [$inst getName]"
    if {$at < $x} {
      lappend left [list $at [expr {$at + $site}] $filler]
    } else {
      lappend right [list $at [expr {$at + $site}] $filler]
    }
  }
  set runs [lreplace $runs $index $index]
  foreach part [list $left $right] {
    if {[llength $part]} {
      set part [lsort -integer -index 0 $part]
      lappend runs [list $y $orient [lindex $part 0 0] [lindex $part end 1] $part]
    }
  }
  return $runs
}

# ROUTING WITH EVERY OTHER WIRE HELD
# The router also rips up and reroutes the nets around a change. To route only
# the given nets, every other net is made special for the run, so that neither
# router touches it, and its wire shapes inside the windows become
# obstructions that the new wires keep clear of. Both are undone afterwards.
# The new wires must stay inside the windows, where the obstructions stood.
proc box_overlaps {box windows} {
  lassign $box x_min y_min x_max y_max
  foreach window $windows {
    lassign $window left bottom right top
    if {$x_max >= $left && $x_min <= $right && $y_max >= $bottom && $y_min <= $top} {
      return 1
    }
  }
  return 0
}

proc box_inside {box windows} {
  lassign $box x_min y_min x_max y_max
  foreach window $windows {
    lassign $window left bottom right top
    if {$x_min >= $left && $x_max <= $right && $y_min >= $bottom && $y_max <= $top} {
      return 1
    }
  }
  return 0
}

proc route_only {nets windows drc_report layers} {
  global report_lines route_iterations
  set block [ord::get_db_block]
  set names [lmap net $nets {$net getName}]
  set made_special {}
  set obstructions {}
  foreach net [$block getNets] {
    if {[$net getName] in $names} {
      continue
    }
    if {![$net isSpecial]} {
      $net setSpecial
      lappend made_special $net
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    if {![box_overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $windows]} {
      continue
    }
    foreach box [wire_boxes $wire] {
      set corners [lrange $box 1 end]
      if {[box_overlaps $corners $windows]} {
        lappend obstructions [odb::dbObstruction_create $block [lindex $box 0] {*}$corners]
      }
    }
  }
  lappend report_lines "held_nets [llength $made_special] obstructions [llength $obstructions]"

  set_routing_layers -signal $layers
  global_route
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1

  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $made_special {
    $net clearSpecial
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      fail "[$net getName] was not routed"
    }
    set box [$wire getBBox]
    if {![box_inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $windows]} {
      fail "[$net getName] was routed outside the held windows"
    }
  }
}
