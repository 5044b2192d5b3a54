set previous_stage pdn
source [file join [file dirname [info script]] setup.tcl]
source $trial_dir/../flow/lib/geometry.tcl
source $trial_dir/../flow/lib/reports.tcl

set block [ord::get_db_block]
set route_dir $build_dir/route
file mkdir $route_dir

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $route_dir/congestion.rpt -verbose

# DETAILED ROUTE
detailed_route -output_drc $route_dir/txgb_pair_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# RESULTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db [dict get $stage_databases route]
write_def $build_dir/txgb_pair.def
drt::check_drc -output_file $route_dir/txgb_pair_drc.rpt
set drc_count [drc_markers $route_dir/txgb_pair_drc.rpt]

# EXTRACTION
# ASAP7 has one set of extraction rules, so one file serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/txgb_pair.spef

set report [open $route_dir/txgb_pair_routed.rpt w]
puts $report "router_violations $drc_count"
puts $report [format "runtime_s %.1f" [expr {([clock milliseconds] - $flow_start) / 1000.0}]]
close $report
