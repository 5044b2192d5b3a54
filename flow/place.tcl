set previous_stage pdn
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/gates.tcl

set block [ord::get_db_block]
set place_dir $build_dir/place
file mkdir $place_dir

# DENSITY
# Halos and channels take a share of the core, so the target density follows
# from the cells and the free row area, with some room for repair.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set movable_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$inst isFixed]} {
    set fixed_area [expr {$fixed_area + [master_area $master]}]
  } else {
    set movable_area [expr {$movable_area + [master_area $master]}]
  }
}
set density [expr {min(0.95, max($place_density, $movable_area / ($row_area - $fixed_area) + $place_density_margin))}]
puts [format "Placement density %.3f for %.1f um2 of cells in %.1f um2 of free rows" $density $movable_area [expr {$row_area - $fixed_area}]]

# FIRST PLACEMENT
# A quick wire-length placement gives the flops the places that the scan
# chains are ordered by.
global_placement -density $density

# SCAN CHAINS
set scan_step stitch
source $flow_dir/scan.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $density
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement

# TIMING AT SS
estimate_parasitics -placement

set timing_report $place_dir/txgb_placed_timing.rpt
file delete $timing_report
foreach clock [all_clocks] {
  report_checks -path_group [get_name $clock] -path_delay max -group_path_count 3 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing_report
}
report_checks -path_delay min -group_path_count 3 -digits 1 >> $timing_report

set summary [open $place_dir/txgb_placed.rpt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst ""
  set total 0.0
  set ends 0
  foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    incr ends
  }
  if {$ends > 0} {
    puts $summary [format "clock %s endpoints %d worst_slack_ps %.1f tns_ps %.1f" $name $ends $worst $total]
  } else {
    puts $summary "clock $name endpoints 0"
  }
}

# AREA AND COUNTS
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_cell} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "standard_cells $cells"
puts $summary "tap_cells $taps"
puts $summary "macros $macros"
puts $summary "instances [llength [$block getInsts]]"
# STATIC DROP
# Cell power at the tool's default activity, fed from the M9 straps.
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $place_dir/${net}_voltage.csv
  set voltage_channel [open $place_dir/${net}_voltage.csv]
  gets $voltage_channel
  set worst 0.0
  while {[gets $voltage_channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $voltage_channel
  puts $summary [format "ir_drop_%s_pct %.2f" $net [expr {100.0 * $worst / $supply_voltage}]]
}

puts $summary "scan_gate_changes $scan_gate_changes"
if {$scan_order_by_gate} {
  dict for {gate flops} [logic_gate_groups] {
    set xs [lmap flop $flops {lindex [centre_of $flop] 0}]
    set ys [lmap flop $flops {lindex [centre_of $flop] 1}]
    puts $summary [format "gate_group %s flops %d span_um %.1f %.1f" [$gate getName] [llength $flops] \
      [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  }
}
puts $summary [format "runtime_s %.1f" [expr {([clock milliseconds] - $flow_start) / 1000.0}]]
close $summary

set area_report $place_dir/txgb_placed_area.rpt
report_design_area > $area_report
report_cell_usage -verbose >> $area_report
report_tns
report_wns

# RESULTS
write_db [dict get $stage_databases place]
write_def $place_dir/txgb_placed.def
write_verilog -remove_cells [list $tap_cell] $place_dir/txgb_placed.v
