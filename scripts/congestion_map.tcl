set previous_stage cts
set timing_corners {ss ff tt}
set layout_flavours {SL}
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/lib/modes.tcl

set map_dir $build_dir/route/congestion
file delete -force $map_dir
file mkdir $map_dir

# GLOBAL ROUTE
# The route stage's first global route, with its edge strips and a congestion
# report after every rip-up round. The first round shows where demand exceeds the tracks, the
# last what is left for detailed routing.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
load_timing_modes
if {$edge_band > 0} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set band [expr {round($edge_band * [$block getDbUnitsPerMicron])}]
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
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-[lindex [split $signal_layers -] 1] $layer_adjustment
global_route -congestion_report_file $map_dir/round.rpt -congestion_report_iter_step 1 -verbose
