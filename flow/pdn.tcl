set previous_stage floorplan
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/geometry.tcl

file mkdir $build_dir/pdn

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over the cells, and a coarse
# M7-M8-M9 mesh whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap [set [string tolower $layer]_strap]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}

# The default via arrays break the cut spacing on V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# MACRO GRIDS
# Each macro's M4 supply pins meet M5 straps of its own, which join the core's M6.
define_pdn_grid -name macros -macro -cells {fakeregfile_.* fakeram7_.*} -voltage_domains CORE \
  -halo $macro_grid_halo -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_m5_strap width] \
  -spacing [dict get $macro_m5_strap spacing] -pitch [dict get $macro_m5_strap pitch] \
  -offset [dict get $macro_m5_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/pdn/${net}_grid.rpt
}

set report [open $build_dir/pdn/txgb_pdn.rpt w]
puts $report [format "runtime_s %.1f" [expr {([clock milliseconds] - $flow_start) / 1000.0}]]
close $report

write_db [dict get $stage_databases pdn]
