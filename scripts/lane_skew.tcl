set report_title "Lane outputs"

source [file join [file dirname [file normalize [info script]]] sta_corner.tcl]

set window 50.0
set pair_limit 200.0

# Offsets are taken within one analysis, data early against clock early and late against late,
# so the derates weigh alike on both sides. The arrivals count from the lane clock's edge at
# its port.
set lanes {
  0 lane01_clk fwd0 80
  1 lane01_clk fwd1 80
  2 lane2_clk  fwd2 64
}

set lines [list [format "%-5s %-20s %-20s %-20s %-7s" lane "clock early:late" "data earliest:latest" \
  "offset min:max" "worst bit"]]
set bit_lines [list [format "%-16s %10s %10s %10s %10s" pin "early (ps)" "late (ps)" "offset e" "offset l"]]
set failures {}
set pair_arrivals {}
foreach {lane source clock bits} $lanes {
  set clock_port lane${lane}_fwd_clk
  set clock_arrival [edge_arrival [get_ports $clock_port] $clock]
  if {![llength $clock_arrival]} {
    lappend failures "$clock_port has no arrival of $clock"
    continue
  }
  lassign $clock_arrival clock_early clock_late
  if {$lane < 2} {
    lappend pair_arrivals $clock_early $clock_late
  }

  set offsets {}
  set data_early {}
  set data_late {}
  set worst_bit ""
  set worst_offset 0.0
  for {set bit 0} {$bit < $bits} {incr bit} {
    set port "lane${lane}_data\[$bit\]"
    set arrival [edge_arrival [get_ports $port] $source {r f}]
    if {![llength $arrival]} {
      lappend failures "$port has no arrival from $source"
      continue
    }
    lassign $arrival early late
    set offset_early [expr {$early - $clock_early}]
    set offset_late [expr {$late - $clock_late}]
    lappend offsets $offset_early $offset_late
    lappend data_early $early
    lappend data_late $late
    if {$lane < 2} {
      lappend pair_arrivals $early $late
    }
    foreach offset [list $offset_early $offset_late] {
      if {abs($offset) > abs($worst_offset)} {
        set worst_offset $offset
        set worst_bit $bit
      }
    }
    lappend bit_lines [format "%-16s %10.1f %10.1f %10.1f %10.1f" $port $early $late $offset_early $offset_late]
  }
  if {![llength $offsets]} {
    continue
  }
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  lappend lines [format "%-5s %-20s %-20s %-20s %-7s" $lane \
    [format "%.1f:%.1f" $clock_early $clock_late] \
    [format "%.1f:%.1f" [tcl::mathfunc::min {*}$data_early] [tcl::mathfunc::max {*}$data_late]] \
    [format "%+.1f:%+.1f" $low $high] $worst_bit]
  if {$low < -$window || $high > $window} {
    lappend failures [format "lane %d data leave %+.1f to %+.1f ps from %s, outside +-%.0f ps (bit %s)" \
      $lane $low $high $clock_port $window $worst_bit]
  }
  if {$lane == 0} {
    set pin_path [list [tcl::mathfunc::min {*}$data_late] [tcl::mathfunc::max {*}$data_late]]
  }
}

# LANES 0 AND 1
if {[llength $pair_arrivals]} {
  set pair_spread [expr {[tcl::mathfunc::max {*}$pair_arrivals] - [tcl::mathfunc::min {*}$pair_arrivals]}]
  lappend lines "" [format "lanes 0 and 1, every data and clock pin: %.1f ps from first to last arrival" $pair_spread]
  if {$pair_spread > $pair_limit} {
    lappend failures [format "lanes 0 and 1 spread over %.1f ps, more than %.0f ps" $pair_spread $pair_limit]
  }
}
if {[info exists pin_path]} {
  lappend lines [format "lane 0 pin path, late analysis: %.1f to %.1f ps from the lane01_clk edge at its port" {*}$pin_path]
}

set bare_nets 0
foreach driver $unannotated_drivers {
  set net [get_nets -of_objects $driver]
  if {[sta::is_clock $driver] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    incr bare_nets
  }
}
if {$bare_nets} {
  lappend failures "$bare_nets clock or output nets have no parasitics"
}

set bits_file "[file rootname $report_file]_bits.txt"
set channel [open $bits_file w]
puts $channel [join $bit_lines "\n"]
close $channel
lappend lines "" [format "limits: data within +-%.0f ps of the forwarded clock, lanes 0 and 1 within %.0f ps" \
  $window $pair_limit] "offsets: data minus clock, early against early and late against late" \
  "every bit: $bits_file" "layout: $def_file" "parasitics: $spef_file"

finish "$report_title at $corner" $lines $failures
