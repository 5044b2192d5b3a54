set previous_stage cts
set timing_corners {ss ff tt}
set layout_flavours {SL}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/lanes.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/modes.tcl

set block [ord::get_db_block]
set route_dir $build_dir/route
file mkdir $route_dir

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
load_timing_modes

# EDGE BANDS
# Where the level sets a band, the layers that run along an edge are blocked
# in a strip at the die edge, deeper than the pins and their spacing, so that
# each pin is reached across the strip on its own layer and no other net's
# metal comes into the abstract's notch at a pin. The ECO stage removes the
# blockages once it has routed.
if {$edge_band > 0} {
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set band [to_dbu $edge_band]
  foreach {layers box} [list \
      {M2 M4 M6} [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}]] \
      {M2 M4 M6} [list [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]] \
      {M3 M5 M7} [list [$die xMin] [$die yMin] [expr {[$die xMin] + $band}] [$die yMax]] \
      {M3 M5 M7} [list [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax]]] {
    foreach layer $layers {
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
    }
  }
}

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow.
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-[lindex [split $signal_layers -] 1] $layer_adjustment
global_route -congestion_report_file $route_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
set lane_inverters [lane_output_inverters]
set_disable_timing $lane_inverters
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_disable_timing $lane_inverters
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

set report [open $route_dir/txgb_global.rpt w]
foreach line [timing_lines $all_scenes] {
  puts $report $line
}
close $report

# DETAILED ROUTE
detailed_route -output_drc $route_dir/txgb_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# FILL
# Every gap in the rows gets a filler, so that wells and implants run on; taps stay.
filler_placement $fill_cells
global_connect
check_placement

# RESULTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db [dict get $stage_databases route]
write_def $route_dir/txgb_final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $route_dir/txgb_final.v

# DESIGN RULES
drt::check_drc -output_file $route_dir/txgb_drc.rpt
set drc_count [drc_markers $route_dir/txgb_drc.rpt]

# EXTRACTION
# ASAP7 has one set of extraction rules, so both corners take the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $timing_corners {
  write_spef $route_dir/txgb_final_$corner.spef
}
foreach scene $all_scenes {
  read_spef -corner $scene $route_dir/txgb_final_[lindex [split $scene _] end].spef
}

# REPORTS
set report [open $route_dir/txgb_final.rpt w]
foreach line [concat [clock_tree_lines $func_scenes] [lane_lines $func_scenes] [timing_lines $all_scenes] [area_lines]] {
  puts $report $line
}
puts $report "router_violations $drc_count"
puts $report [format "runtime_s %.1f" [expr {([clock milliseconds] - $flow_start) / 1000.0}]]
close $report

set timing_report $route_dir/txgb_final_timing.rpt
file delete $timing_report
foreach scene $all_scenes {
  foreach clock [all_clocks] {
    report_checks -scenes $scene -path_group [get_name $clock] -path_delay min_max -group_path_count 2 \
      -format full_clock_expanded -fields {slew capacitance} -digits 1 >> $timing_report
  }
}
