set previous_stage floorplan
source [file join [file dirname [info script]] setup.tcl]
source $trial_dir/../flow/lib/geometry.tcl

set block [ord::get_db_block]
file mkdir $build_dir/pdn

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M9 straps run the full height over the copies' M9 pins. M8 straps run
# across the margins and the channel, clear of the copies.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
foreach layer {M8 M9} {
  set strap [set [string tolower $layer]_strap]
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

pdngen

# JOINS TO THE COPIES
# The grid keeps its straps off the copies and ends them short of the copies'
# pins. Each M9 supply pin of a copy is covered by a box of its net over the
# copy's full height, which laps onto the top's straps in the margin and the
# channel. The copies are mirrored only about x, so their pins keep their x.
set m9 [[ord::get_db_tech] findLayer M9]
set joins 0
foreach {name orientation} $copies {
  set inst [$block findInst $name]
  if {$orientation ni {R0 MX}} {
    error "copy $name in $orientation: supply joins assume R0 or MX"
  }
  set copy_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set wire [odb::dbSWire_create [$iterm getNet] ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m9} {
          continue
        }
        odb::dbSBox_create $wire $m9 [expr {[$copy_box xMin] + [$box xMin]}] [$copy_box yMin] \
          [expr {[$copy_box xMin] + [$box xMax]}] [$copy_box yMax] STRIPE
        incr joins
      }
    }
  }
}
puts "M9 joins to the copies: $joins"

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/pdn/${net}_grid.rpt
}

set report [open $build_dir/pdn/txgb_pair_pdn.rpt w]
puts $report [format "runtime_s %.1f" [expr {([clock milliseconds] - $flow_start) / 1000.0}]]
close $report

write_db [dict get $stage_databases pdn]
write_def $build_dir/pdn/txgb_pair_pdn.def
