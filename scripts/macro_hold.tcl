set report_title "Hold at the macro inputs"

source [file join [file dirname [file normalize [info script]]] sta_corner.tcl]

set hold_name {hold\d+$}

# MACROS
# Each macro kind with its clock pin and its write data bus.
set kinds {}
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
  set master [get_property $cell ref_name]
  if {![dict exists $kinds $master]} {
    dict set kinds $master {}
  }
  dict lappend kinds $master $cell
}
if {![dict size $kinds]} {
  finish "$report_title at $corner" {} [list "no macro found"]
}
set data_buses {wd_in wdata_in}

# HOLD CELLS BY WHAT THEY FEED
# Every endpoint that a hold cell's output reaches through logic, by the master of its
# instance: a macro kind, a flop or a port.
set fed [dict create]
set hold_cells [get_cells -quiet *hold*]
set hold_cells [lmap cell $hold_cells {expr {[regexp $hold_name [get_full_name $cell]] ? $cell : [continue]}}]
foreach cell $hold_cells {
  set kinds_reached {}
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      lappend kinds_reached port
      continue
    }
    set master [get_property [get_cells [string range $name 0 [expr {[string last / $name] - 1}]]] ref_name]
    lappend kinds_reached [expr {[dict exists $kinds $master] ? $master : "flop"}]
  }
  set kinds_reached [lsort -unique $kinds_reached]
  set key [expr {[llength $kinds_reached] == 1 ? [lindex $kinds_reached 0] : "several"}]
  dict incr fed $key
}
set lines [list "hold cells [llength $hold_cells] by the endpoints that they reach:"]
foreach key [lsort [dict keys $fed]] {
  lappend lines [format "  %-22s %6d" $key [dict get $fed $key]]
}
lappend lines ""

# TERMS OF ONE PATH
# The worst hold path into a pin, from the timer's own report, cut into the launch clock's
# arrival at the register, clock to output, hold cells, other cells and wire, against the
# capture clock's arrival at the macro pin, the macro's hold time, the hold uncertainty and
# the reconvergence credit, in ps.
proc path_terms {pin} {
  with_output_to_variable text [list report_checks -to $pin -path_delay min -format full_clock_expanded \
    -fields {input_pin} -digits 2]
  if {![regexp {Startpoint: (\S+)} $text -> start]} {
    return {}
  }
  set terms [dict create start $start launch "" clock_to_output 0.0 hold_cells 0.0 hold_count 0 cells 0.0 \
    cell_count 0 wire 0.0 capture "" uncertainty "" credit 0.0 hold_time "" arrival "" slack ""]
  set section launch
  set macro [string range [get_full_name $pin] 0 [expr {[string last / [get_full_name $pin]] - 1}]]
  foreach line [split $text "\n"] {
    if {[dict get $terms arrival] eq "" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> value]} {
      dict set terms arrival $value
      set section capture
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library hold time)} \
        $line -> step time label]} {
      dict set terms [dict get {"clock uncertainty" uncertainty "clock reconvergence pessimism" credit
        "library hold time" hold_time} $label] $step
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
      dict set terms slack $value
      continue
    }
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> step time point]} {
      continue
    }
    set instance [string range $point 0 [expr {[string last / $point] - 1}]]
    if {$section eq "capture"} {
      if {$instance eq $macro} {
        dict set terms capture $time
      }
      continue
    }
    if {$instance eq $start && [dict get $terms launch] eq ""} {
      dict set terms launch $time
    } elseif {$instance eq $start} {
      dict set terms clock_to_output $step
    } elseif {[dict get $terms launch] eq ""} {
      continue
    } elseif {[get_property [get_pins $point] direction] eq "input"} {
      dict set terms wire [expr {[dict get $terms wire] + $step}]
    } elseif {[regexp $::hold_name $instance]} {
      dict set terms hold_cells [expr {[dict get $terms hold_cells] + $step}]
      dict incr terms hold_count
    } else {
      dict set terms cells [expr {[dict get $terms cells] + $step}]
      dict incr terms cell_count
    }
  }
  foreach key {launch arrival capture uncertainty hold_time slack} {
    if {[dict get $terms $key] eq ""} {
      error "hold report of [get_full_name $pin] not understood: no $key"
    }
  }
  return $terms
}

# WRITE DATA PINS
set failures {}
foreach master [lsort [dict keys $kinds]] {
  set rows {}
  foreach macro [dict get $kinds $master] {
    set name [get_full_name $macro]
    set bus [lindex [lmap bus $data_buses {expr {[llength [get_pins -quiet $name/$bus*]] ? $bus : [continue]}}] 0]
    if {$bus eq ""} {
      lappend failures "$name: no write data bus"
      continue
    }
    foreach pin [get_pins $name/$bus*] {
      if {![llength [find_timing_paths -to $pin -path_delay min]]} {
        incr untimed($master)
        continue
      }
      set terms [path_terms $pin]
      lappend rows [list [dict get $terms hold_cells] [get_full_name $pin] $terms]
    }
  }
  if {![llength $rows]} {
    continue
  }
  set rows [lsort -real -index 0 $rows]
  set delays [lmap row $rows {lindex $row 0}]
  set counts [lmap row $rows {dict get [lindex $row 2] hold_count}]
  lappend lines [format "%s: %d timed write data pins (%d untimed), hold cells on each worst path %d to %d (%.1f to %.1f ps)" \
    $master [llength $rows] [expr {[info exists untimed($master)] ? $untimed($master) : 0}] \
    [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] [lindex $delays 0] [lindex $delays end]]

  # Each pin's needed time after the launch edge, and what its path gives without and with
  # the hold cells, as means over the pins and for the pin with the least slack.
  set sums [dict create]
  set least ""
  foreach row $rows {
    set terms [lindex $row 2]
    dict set terms late [expr {[dict get $terms capture] - [dict get $terms launch]}]
    dict set terms need [expr {[dict get $terms late] + [dict get $terms hold_time] + [dict get $terms uncertainty] \
      + [dict get $terms credit]}]
    dict set terms given [expr {[dict get $terms clock_to_output] + [dict get $terms cells] + [dict get $terms wire]}]
    foreach key {launch capture late clock_to_output cells wire hold_cells hold_count need given slack credit} {
      dict set sums $key [expr {[dict exists $sums $key] ? [dict get $sums $key] + [dict get $terms $key] : [dict get $terms $key]}]
    }
    if {[dict get $terms hold_count] && ($least eq "" || [dict get $terms slack] < [dict get [lindex $least 1] slack])} {
      set least [list [lindex $row 1] $terms]
    }
  }
  set count [llength $rows]
  lappend lines [format "  %-44s %9s %11s" "" "mean" "least slack"]
  set least_terms [expr {$least eq "" ? {} : [lindex $least 1]}]
  foreach {label key} {
    "launch clock arrival at the register" launch
    "capture clock arrival at the macro pin" capture
    "macro clock after the launch clock" late
    "macro hold time" hold_time
    "hold uncertainty" uncertainty
    "clock reconvergence credit" credit
    "needed after the launch edge" need
    "clock to output" clock_to_output
    "other cells" cells
    "wire" wire
    "given without the hold cells" given
    "hold cells" hold_cells
    "hold cell count" hold_count
    "slack" slack
  } {
    set mean [expr {[dict exists $sums $key] ? [dict get $sums $key] / double($count) : [dict get [lindex $rows 0 2] $key]}]
    set single [expr {[dict size $least_terms] ? [format %9.1f [dict get $least_terms $key]] : [format %9s -]}]
    lappend lines [format "  %-44s %9.1f  %s" $label $mean $single]
  }
  if {$least ne ""} {
    lappend lines "  least slack at [lindex $least 0], launched at [dict get $least_terms start]"
  }
  lappend lines ""
}
finish "$report_title at $corner" $lines $failures
