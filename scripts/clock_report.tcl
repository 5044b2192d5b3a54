set report_title "Clock trees"

source [file join [file dirname [file normalize [info script]]] sta_corner.tcl]

set skew_limit 80.0
set insertion_limit 350.0

# SINKS
# Every register and macro clock pin of a domain is a sink. A clock gate passes the clock
# on, so the registers behind it count and the gate itself does not.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set passes_clock 0
    foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set passes_clock 1
      }
    }
    if {!$passes_clock} {
      lappend sinks $pin
    }
  }
  return $sinks
}

set lines [list [format "%-11s %6s %14s %15s %10s" domain sinks "earliest (ps)" "insertion (ps)" "skew (ps)"]]
set failures {}
foreach clock {core_clk lane01_clk lane2_clk ring_clk} {
  set sinks [clock_sinks $clock]
  if {![llength $sinks]} {
    lappend failures "$clock has no sinks"
    continue
  }

  # Skew is the spread of arrivals in one analysis, early or late, whichever is wider.
  set early {}
  set late {}
  set latest ""
  foreach pin $sinks {
    set arrival [edge_arrival $pin $clock]
    if {![llength $arrival]} {
      lappend failures "$clock reaches [get_full_name $pin] with no rising-edge arrival"
      continue
    }
    lappend early [lindex $arrival 0]
    lappend late [lindex $arrival 1]
    if {$latest eq "" || [lindex $arrival 1] > [lindex $latest 1]} {
      set latest [list [get_full_name $pin] [lindex $arrival 1]]
    }
  }
  if {![llength $late]} {
    continue
  }
  set late_skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  set early_skew [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
  set skew [expr {max($late_skew, $early_skew)}]
  set insertion [tcl::mathfunc::max {*}$late]
  lappend lines [format "%-11s %6d %14.1f %15.1f %10.1f" $clock [llength $late] \
    [tcl::mathfunc::min {*}$early] $insertion $skew]
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps exceeds %.0f ps" $clock $skew $skew_limit]
  }
  if {$insertion > $insertion_limit} {
    lappend failures [format "%s insertion delay %.1f ps exceeds %.0f ps, latest at %s" $clock $insertion \
      $insertion_limit [lindex $latest 0]]
  }
}
set bare_clock_nets [llength [lmap driver $unannotated_drivers {expr {[sta::is_clock $driver] ? $driver : [continue]}}]]
if {$bare_clock_nets} {
  lappend failures "$bare_clock_nets clock nets have no parasitics"
}
lappend lines "" "insertion: latest arrival at a sink from the clock port, late analysis" \
  "skew: latest minus earliest arrival at the sinks, early or late analysis, whichever is wider" \
  [format "limits: %.0f ps skew, %.0f ps insertion" $skew_limit $insertion_limit] \
  "layout: $def_file" "parasitics: $spef_file"

finish "$report_title at $corner" $lines $failures
