set source_clocks {core_clk lane01_clk lane2_clk ring_clk}

# Latency of each rising-edge register of a clock in one scene, midway between
# early and late arrival. Macros and cells that pass the clock on are no sinks.
proc register_latencies {clock scene} {
  set latencies {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set passes_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set passes_clock 1
      }
    }
    if {$passes_clock} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.]+):(-?\[0-9.]+)" $text -> early late]} {
      lappend latencies [expr {($early + $late) / 2.0}]
    }
  }
  return $latencies
}

# One line a clock and scene: sinks, least, mean and largest latency, skew.
proc clock_tree_lines {scenes} {
  set lines {}
  foreach scene $scenes {
    foreach clock $::source_clocks {
      set latencies [register_latencies $clock $scene]
      if {![llength $latencies]} {
        lappend lines "clock_tree $clock $scene sinks 0"
        continue
      }
      set least [tcl::mathfunc::min {*}$latencies]
      set most [tcl::mathfunc::max {*}$latencies]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      lappend lines [format "clock_tree %s %s sinks %d latency_ps %.1f %.1f %.1f skew_ps %.1f" \
        $clock $scene [llength $latencies] $least $mean $most [expr {$most - $least}]]
    }
  }
  return $lines
}

# Worst slack and total negative slack of each path group, setup and hold, in each scene.
proc timing_lines {scenes} {
  set lines {}
  foreach scene $scenes {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      foreach {side check} {max setup min hold} {
        set paths [find_timing_paths -path_group $name -scenes $scene -path_delay $side \
          -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $paths]} {
          continue
        }
        set worst ""
        set total 0.0
        set failing 0
        foreach path $paths {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        lappend lines [format "timing %s %s %s endpoints %d worst_ps %.1f tns_ps %.1f failing %d" \
          $scene $name $check [llength $paths] $worst $total $failing]
      }
    }
  }
  return $lines
}

# Core, cell and macro area, utilization and counts; fill cells are left out.
proc area_lines {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set fill 0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr hold_cells
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master isFiller]} {
      incr fill
    } else {
      set cell_area [expr {$cell_area + [master_area $master]}]
      incr cells
    }
  }
  return [list [format "core_area_um2 %.1f" $core_area] [format "cell_area_um2 %.1f" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    "cells $cells" "fill_cells $fill" "hold_cells $hold_cells"]
}

# Violations in a report of the router's checker.
proc drc_markers {file} {
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Arrival of a clock's rising edge at a pin in one scene: {early late}, or {} if none.
proc rising_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.]+):(-?\[0-9.]+) f (-?\[0-9.]+|---):(-?\[0-9.]+|---)" $text -> rise_early rise_late fall_early fall_late]} {
    set early [expr {$fall_early eq "---" ? $rise_early : min($rise_early, $fall_early)}]
    set late [expr {$fall_late eq "---" ? $rise_late : max($rise_late, $fall_late)}]
    return [list $early $late]
  }
  return {}
}

# Each lane's data at its pins against its forwarded clock, and the spread of
# lanes 0 and 1, in each func scene.
proc lane_lines {scenes} {
  set lines {}
  foreach scene $scenes {
    set means {}
    foreach {prefix bits} $::lane_ports clock {fwd0 fwd1 fwd2} {
      set launch [expr {$prefix eq "lane2" ? "lane2_clk" : "lane01_clk"}]
      set earliest ""
      set latest ""
      set total 0.0
      for {set bit 0} {$bit < $bits} {incr bit} {
        lassign [rising_arrival [get_ports "${prefix}_data\[$bit\]"] $launch $scene] early late
        set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
        set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
        set total [expr {$total + ($early + $late) / 2.0}]
      }
      dict set means $prefix [expr {$total / $bits}]
      lassign [rising_arrival [get_ports ${prefix}_fwd_clk] $clock $scene] clock_early clock_late
      set slacks [lane_window_slacks $clock [list $scene]]
      lappend lines [format "lane %s %s data_ps %.1f %.1f clock_ps %.1f %.1f setup_ps %.1f hold_ps %.1f" $prefix $scene \
        $earliest $latest $clock_early $clock_late {*}[dict get $slacks $scene]]
    }
    lappend lines [format "lanes01 %s mean_difference_ps %.1f" $scene [expr {abs([dict get $means lane0] - [dict get $means lane1])}]]
  }
  return $lines
}
