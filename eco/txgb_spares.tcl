set previous_stage eco
set timing_corners {ss ff tt}
set layout_flavours {SL}
set ::clock_tree_built 1
set ::env(BUILD_DIR) $::env(STAGE_START)
set flow_dir_eco [file dirname [file normalize [info script]]]
source [file join $flow_dir_eco .. flow setup.tcl]
source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/lanes.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/modes.tcl
set stage_label SPARES
set report_lines {}
source [file join $flow_dir_eco txgb_eco_lib.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

# KIT
# Cells of one group, as {name master count}, all RVT. Every input is tied low.
set kit {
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
set tie_master TIELOx1_ASAP7_75t_R
set ties_per_group 4
set inputs_per_tie 12
set group_columns 5
set group_rows 3
set coverage_limit 25.0   ;# um from any standard-cell site to the nearest group
set search_window 15.0    ;# um around a group's centre
set macro_clearance 3.0   ;# um from a macro's edge to a group's centre
set route_margin 8.0      ;# um around a group's box that its tie nets may use
set cell_margin 1         ;# free sites kept beside every cell of the kit
set pin_layers {M1 V1 M2} ;# no held wire may cross a kit cell on these
set tie_layers M2-M4      ;# a metal change that frees a spare then touches no mask above M4 for it

set margin [expr {$cell_margin * [[$db findMaster FILLERxp5_ASAP7_75t_R] getWidth]}]
foreach {kind master count} $kit {
  if {[$db findMaster $master] eq "NULL"} {
    fail "no master $master"
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    fail "[$inst getName] already exists"
  }
}

proc input_terms {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend terms $iterm
    }
  }
  return $terms
}

set cells_before [placement_state]
set wires_before [wire_state]

# GROUPS
# Centres of a grid of five columns and three rows over the core, numbered
# from the south-west corner by rows.
set core [$block getCoreArea]
set centres {}
for {set row 0} {$row < $group_rows} {incr row} {
  for {set column 0} {$column < $group_columns} {incr column} {
    lappend centres [list \
      [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $group_columns}] \
      [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $group_rows}]]
  }
}

# A centre that falls on a macro, or within its keep-out, moves west or east
# to the nearer side, so that a group never straddles a macro.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clearance [to_dbu $macro_clearance]
set centres [lmap centre $centres {
  lassign $centre x y
  foreach macro $macro_boxes {
    lassign $macro left bottom right top
    if {$x > $left - $clearance && $x < $right + $clearance && $y > $bottom && $y < $top} {
      set x [expr {$x - $left < $right - $x ? $left - $clearance : $right + $clearance}]
    }
  }
  list $x $y
}]

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}

set spare_cells {}
set tie_nets {}
set group_boxes {}
set group 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set prefix [format spare_g%02d $group]
  set runs [filler_runs $centre_x $centre_y [to_dbu $search_window]]
  set blocked [routed_shapes_by_row $centre_x $centre_y [to_dbu $search_window] $pin_layers]

  # Gates first, each on the free sites nearest the centre.
  set gates {}
  foreach {kind master count} $kit {
    for {set number 1} {$number <= $count} {incr number} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$number]
      set runs [place_in_runs $inst $centre_x $centre_y $runs $prefix $margin $blocked]
      lappend gates $inst
    }
  }

  # Inputs in order of place, west to east and then by row, shared out among
  # the tie cells, each of which stands at the centre of its own inputs' gates.
  set inputs {}
  foreach inst [lsort -command {apply {{a b} {
      set first [[$a getBBox] xMin]
      set second [[$b getBBox] xMin]
      expr {$first == $second ? [[$a getBBox] yMin] - [[$b getBBox] yMin] : $first - $second}
    }}} $gates] {
    lappend inputs {*}[input_terms $inst]
  }
  if {[llength $inputs] > $ties_per_group * $inputs_per_tie} {
    fail "$prefix has [llength $inputs] inputs for $ties_per_group tie cells"
  }
  for {set tie 1} {$tie <= $ties_per_group} {incr tie} {
    set share [lrange $inputs [expr {($tie - 1) * $inputs_per_tie}] [expr {$tie * $inputs_per_tie - 1}]]
    set net [odb::dbNet_create $block ${prefix}_low_$tie]
    set inst [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie_$tie]
    set x 0.0
    set y 0.0
    foreach iterm $share {
      lassign [centre_of [$iterm getInst]] cell_x cell_y
      set x [expr {$x + $cell_x / [llength $share]}]
      set y [expr {$y + $cell_y / [llength $share]}]
      $iterm connect $net
    }
    set runs [place_in_runs $inst [to_dbu $x] [to_dbu $y] $runs $prefix $margin $blocked]
    [$inst findITerm L] connect $net
    lappend tie_nets $net
    lappend gates $inst
  }

  set x_min ""
  foreach inst $gates {
    set box [$inst getBBox]
    if {$x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  lappend group_boxes [list $x_min $y_min $x_max $y_max]
  lappend report_lines [format "group %s centre %.2f %.2f box %.2f %.2f %.2f %.2f cells %d" $prefix \
    [microns $centre_x] [microns $centre_y] [microns $x_min] [microns $y_min] [microns $x_max] [microns $y_max] \
    [llength $gates]]
  lappend spare_cells {*}$gates
  incr group
}
global_connect

foreach inst $spare_cells {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[$mterm getName] is not tied"
    }
    if {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && ![string match *_tie_* [$inst getName]]} {
      fail "[$inst getName]/[$mterm getName] drives a net"
    }
  }
}
check_placement

# COVERAGE
# Every standard-cell row is sampled every micron, outside the macros, and
# each sample's distance to the nearest group's box is taken.
set step [to_dbu 1.0]
set worst 0
set worst_point {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    set inside 0
    foreach macro $macro_boxes {
      lassign $macro left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    set nearest ""
    foreach group_box $group_boxes {
      lassign $group_box left bottom right top
      set dx [expr {max(0, max($left - $x, $x - $right))}]
      set dy [expr {max(0, max($bottom - $y, $y - $top))}]
      set distance [expr {hypot($dx, $dy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
}
lappend report_lines [format "coverage_worst_um %.2f at %.2f %.2f" [microns $worst] \
  [microns [lindex $worst_point 0]] [microns [lindex $worst_point 1]]]
lappend report_lines "spare_cells [llength $spare_cells]"
if {[microns $worst] > $coverage_limit} {
  fail [format "a standard-cell site lies %.2f um from the nearest group" [microns $worst]]
}

# ROUTING
# Only the new tie nets are routed, inside each group's box and a margin, on M2
# to M4, with every other wire held.
set windows [lmap box $group_boxes {
  lassign $box left bottom right top
  set margin_dbu [to_dbu $route_margin]
  list [expr {$left - $margin_dbu}] [expr {$bottom - $margin_dbu}] [expr {$right + $margin_dbu}] [expr {$top + $margin_dbu}]
}]
route_only $tie_nets $windows $out_dir/txgb_eco_route_drc.rpt $tie_layers

set antenna_rounds 0
if {[check_antennas -report_file $out_dir/antenna_0.rpt] > 0} {
  fail "the tie nets break antenna rules"
}
lappend report_lines "antenna_repairs $antenna_rounds"
global_connect

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# CHANGES
check_cells_kept $cells_before
set rerouted [rerouted_nets $wires_before]
set tie_names [lmap net $tie_nets {$net getName}]
set others [lmap name $rerouted {expr {$name in $tie_names ? [continue] : $name}}]
set guarded [guarded_nets $others]
lappend report_lines "rerouted_nets [llength $rerouted]"
lappend report_lines "rerouted_other_nets [llength $others] $others"
lappend report_lines "rerouted_clock_or_lane_nets [llength $guarded] $guarded"

# RESULTS
write_db $out_dir/txgb_eco.odb
write_def $out_dir/txgb_eco.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out_dir/txgb_eco.v

drt::check_drc -output_file $out_dir/txgb_eco_drc.rpt
set drc_count [drc_markers $out_dir/txgb_eco_drc.rpt]

load_timing_modes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $timing_corners {
  write_spef $out_dir/txgb_eco_$corner.spef
}
foreach scene $all_scenes {
  read_spef -corner $scene $out_dir/txgb_eco_[lindex [split $scene _] end].spef
}

# REPORTS
set report [open $out_dir/txgb_eco.rpt w]
foreach line [concat $report_lines [clock_tree_lines $func_scenes] [lane_lines $func_scenes] [timing_lines $all_scenes] [area_lines]] {
  puts $report $line
}
puts $report "router_violations $drc_count"
puts $report [format "runtime_s %.1f" [expr {([clock milliseconds] - $flow_start) / 1000.0}]]
close $report

set timing_report $out_dir/txgb_eco_timing.rpt
file delete $timing_report
foreach scene $all_scenes {
  foreach clock [all_clocks] {
    report_checks -scenes $scene -path_group [get_name $clock] -path_delay min_max -group_path_count 2 \
      -format full_clock_expanded -fields {slew capacitance} -digits 1 >> $timing_report
  }
}

if {[llength $guarded]} {
  fail "clock or lane output nets were rerouted: $guarded"
}
if {[llength $others]} {
  fail "nets other than the tie nets were rerouted: $others"
}
if {$drc_count > 0} {
  fail "$drc_count router violations"
}
