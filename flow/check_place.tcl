# SDC QUERIES
# Object queries made while the constraints are read are recorded, so that a
# constraint whose pattern finds nothing fails the check.
set empty_queries {}
set reading_constraints 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_$command
  proc $command {args} [format {
    set found [sdc_%1$s {*}$args]
    if {$::reading_constraints && [llength $found] == 0} {
      lappend ::empty_queries [concat %1$s $args]
    }
    return $found
  } $command]
}
rename read_sdc sdc_read_sdc
proc read_sdc {args} {
  set ::reading_constraints 1
  set code [catch {sdc_read_sdc {*}$args} result]
  set ::reading_constraints 0
  return -code $code $result
}

set previous_stage place
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/geometry.tcl

set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

foreach query $empty_queries {
  fail "constraint query matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
# Output ports that carry a generated clock are clock sources, not endpoints.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set endpoint_report $build_dir/place/unconstrained_endpoints.rpt
check_setup -unconstrained_endpoints -verbose > $endpoint_report
set report_channel [open $endpoint_report]
foreach line [split [read $report_channel] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint] && $endpoint ni $clock_sources} {
    fail "unconstrained endpoint $endpoint"
  }
}
close $report_channel

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macros in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach macro $macros {
    if {$inst eq $macro || ![$inst isPlaced]} {
      continue
    }
    set other [$macro getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps macro [$macro getName]"
    }
  }
}

# SUPPLY PINS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr open_supplies] <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_supplies > 20} {
  fail "[expr {$open_supplies - 20}] more supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build_dir/place/${net}_grid.rpt} message]} {
    fail "grid of $net: $message"
  }
}

# RESULT
if {[llength $failures]} {
  error "placement check failed: [llength $failures] faults"
}
puts "placement check passed: [llength $macros] macros, supply pins joined, constraints matched, every endpoint constrained"
