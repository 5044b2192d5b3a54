# KIT
# Cells of one group, as {name master count}, all RVT, the kit of the
# spare-cell base. Every input is tied low, and the flops' clocks too, so
# they are no clock tree sinks.
set spare_kit {
  inv    INVx2_ASAP7_75t_R    2
  buf    BUFx2_ASAP7_75t_R    2
  nand2  NAND2x1_ASAP7_75t_R  3
  nor2   NOR2x1_ASAP7_75t_R   3
  aoi21  AOI21x1_ASAP7_75t_R  2
  oai21  OAI21x1_ASAP7_75t_R  2
  aoi22  AOI22x1_ASAP7_75t_R  1
  oai22  OAI22x1_ASAP7_75t_R  1
  ao22   AO22x1_ASAP7_75t_R   1
  xor2   XOR2x1_ASAP7_75t_R   1
  xnor2  XNOR2x1_ASAP7_75t_R  1
  dff    DFFHQNx1_ASAP7_75t_R 2
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_ties 4
set spare_inputs_per_tie 12
set spare_coverage_limit 25.0     ;# um from any row to the nearest group
set spare_row_window 6            ;# rows above and below a group's centre
set spare_macro_clearance 3.0     ;# um from a macro's keep-out to a group's centre

# LANE OUTPUT STAGES
# The clock tree stage puts each lane's forwarded-clock chain on fixed sites in
# the row of its pin and the row of its detour, within about 13 um of the east
# core edge. Spare cells keep out of those rows there, so that no two fixed
# cells meet.
set lane_stage_reach [to_dbu 16.0]
set lane_stage_rows {}
foreach {prefix bits} $lane_ports {
  set y [to_dbu [pin_y ${prefix}_fwd_clk]]
  lappend lane_stage_rows $y [expr {$y + [to_dbu [dict get $lane_detours $prefix]]}]
}

lassign $spare_grid group_columns group_rows
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap_sites 1                   ;# a free site beside each cell, for pin access

# ROW OCCUPANCY
# Taps and end caps are the only cells placed so far.
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set row_used [dict create]
foreach row $rows {
  dict set row_used [$row getName] {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
      dict lappend row_used [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

proc spare_fits {row_name left right} {
  foreach span [dict get $::row_used $row_name] {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Puts a cell on the free sites nearest a point, in a row piece of the window,
# and marks them used with a free site on each side.
proc place_spare {inst x y} {
  set width [[$inst getMaster] getWidth]
  set margin [expr {$::gap_sites * $::site_width}]
  set best ""
  foreach row $::rows {
    set row_box [$row getBBox]
    set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    if {abs($row_y - $y) > $::spare_row_window * [$row_box dy]} {
      continue
    }
    set lane_row 0
    foreach lane_y $::lane_stage_rows {
      if {abs($row_y - $lane_y) <= 2 * [$row_box dy]} {
        set lane_row 1
      }
    }
    set origin [$row_box xMin]
    set sites [expr {([$row_box dx] - $width) / $::site_width}]
    set start [expr {round(($x - $width / 2.0 - $origin) / double($::site_width))}]
    for {set step 0} {$step <= $sites} {incr step} {
      foreach site [list [expr {$start - $step}] [expr {$start + $step}]] {
        if {$site < 1 || $site > $sites - 1} {
          continue
        }
        set left [expr {$origin + $site * $::site_width}]
        if {$lane_row && $left + $width > [$::core xMax] - $::lane_stage_reach} {
          continue
        }
        if {[spare_fits [$row getName] [expr {$left - $margin}] [expr {$left + $width + $margin}]]} {
          set distance [expr {hypot($left + $width / 2.0 - $x, $row_y - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row $left]
          }
          break
        }
      }
      if {$best ne "" && $step * $::site_width > [lindex $best 0]} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free sites for [$inst getName] near [microns $x] [microns $y]"
  }
  lassign $best distance row left
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict lappend ::row_used [$row getName] [list [expr {$left - $margin}] [expr {$left + [[$inst getMaster] getWidth] + $margin}]]
}

# CENTRES
# A grid over the core, numbered from the south-west corner by rows. A centre
# on a macro or its keep-out moves west or east to the nearer side.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clearance [to_dbu [expr {$macro_halo + $spare_macro_clearance}]]
set spare_centres {}
for {set grid_row 0} {$grid_row < $group_rows} {incr grid_row} {
  for {set column 0} {$column < $group_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $group_columns)}]
    set y [expr {round([$core yMin] + ($grid_row + 0.5) * [$core dy] / $group_rows)}]
    foreach macro $macro_boxes {
      lassign $macro left bottom right top
      if {$x > $left - $clearance && $x < $right + $clearance && $y > $bottom - $clearance && $y < $top + $clearance} {
        set x [expr {$x - $left < $right - $x ? $left - $clearance : $right + $clearance}]
      }
    }
    lappend spare_centres [list $x $y]
  }
}

# GROUPS
set spare_cells {}
set spare_lines {}
set group 0
foreach centre $spare_centres {
  lassign $centre centre_x centre_y
  set prefix [format spare_g%02d $group]

  set gates {}
  foreach {kind master count} $spare_kit {
    for {set number 1} {$number <= $count} {incr number} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$number]
      place_spare $inst $centre_x $centre_y
      lappend gates $inst
    }
  }

  # Inputs west to east, then by row, shared out among the tie cells, each of
  # which stands at the centre of its own inputs' gates.
  set inputs {}
  foreach inst [lsort -command {apply {{a b} {
      set first [[$a getBBox] xMin]
      set second [[$b getBBox] xMin]
      expr {$first == $second ? [[$a getBBox] yMin] - [[$b getBBox] yMin] : $first - $second}
    }}} $gates] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend inputs $iterm
      }
    }
  }
  if {[llength $inputs] > $spare_ties * $spare_inputs_per_tie} {
    error "$prefix has [llength $inputs] inputs for $spare_ties tie cells"
  }
  for {set tie 1} {$tie <= $spare_ties} {incr tie} {
    set share [lrange $inputs [expr {($tie - 1) * $spare_inputs_per_tie}] [expr {$tie * $spare_inputs_per_tie - 1}]]
    set net [odb::dbNet_create $block ${prefix}_low_$tie]
    set inst [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${prefix}_tie_$tie]
    set x 0.0
    set y 0.0
    foreach iterm $share {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $share]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $share]}]
      $iterm connect $net
    }
    place_spare $inst [expr {round($x)}] [expr {round($y)}]
    [$inst findITerm L] connect $net
    $net setDoNotTouch 1
    lappend gates $inst
  }

  set box_list {}
  foreach inst $gates {
    set box [$inst getBBox]
    if {![llength $box_list]} {
      set box_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $box_list x_min y_min x_max y_max
    set box_list [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
      [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
    $inst setDoNotTouch 1
  }
  dict set group_boxes $prefix $box_list
  lappend spare_lines [format "group %s centre %.2f %.2f box %.2f %.2f %.2f %.2f cells %d" $prefix \
    [microns $centre_x] [microns $centre_y] {*}[lmap value $box_list {microns $value}] [llength $gates]]
  lappend spare_cells {*}$gates
  incr group
}

# COVERAGE
# Every row site, sampled each micron, against the nearest group box.
set worst 0.0
set worst_at {}
set step [to_dbu 1.0]
foreach row $rows {
  set row_box [$row getBBox]
  set y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
  for {set x [$row_box xMin]} {$x <= [$row_box xMax]} {incr x $step} {
    set nearest ""
    dict for {prefix box} $group_boxes {
      lassign $box x_min y_min x_max y_max
      set dx [expr {max(0, max($x_min - $x, $x - $x_max))}]
      set dy [expr {max(0, max($y_min - $y, $y - $y_max))}]
      set distance [expr {hypot($dx, $dy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [list [microns $x] [microns $y]]
    }
  }
}
set spare_coverage [microns $worst]
lappend spare_lines [format "coverage_um %.2f at %.2f %.2f" $spare_coverage {*}$worst_at]
lappend spare_lines "spare_cells [llength $spare_cells]"
if {$spare_coverage > $spare_coverage_limit} {
  error [format "a row lies %.2f um from the nearest spare group, over %.1f um" $spare_coverage $spare_coverage_limit]
}
