# INPUTS
# The make rule gives CHECK_ROLE, CHECK_CORNER and CHECK_REPORT, with CHECK_DEF and CHECK_SPEF
# for the flat session, or CHECK_MODEL and CHECK_FLAT (the flat session's report) for the
# model's.
set role $::env(CHECK_ROLE)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)
if {$role ni {flat model}} {
  error "CHECK_ROLE is flat or model, not $role"
}

# A sound model differs from flat timing by its lumped port loads and its table steps, up to
# 2.2 ps on the first hand-off. The limit is twice that and half the 10 ps hold uncertainty.
set tolerance 5.0

# Port, clock at the block's pins, kind, and the clock whose arrival counts: setup and hold of
# an input, clock to output of a register, or a clock passed to an output.
set arcs {
  {tl_data[100]   core_clk   setup  core_clk}
  {tl_data[100]   core_clk   hold   core_clk}
  {tl_credit      core_clk   output core_clk}
  {ring_capture   ring_clk   setup  ring_clk}
  {ring_capture   ring_clk   hold   ring_clk}
  {ring_shift     ring_clk   setup  ring_clk}
  {ring_shift     ring_clk   hold   ring_clk}
  {lane0_data[40] lane01_clk output lane01_clk}
  {lane0_fwd_clk  lane01_clk clock  fwd0}
}
set items {
  setup {rise late fall late}
  hold {rise early fall early}
  output {rise late fall late rise early fall early}
  clock {rise late rise early}
}

# FIGURES
# Each figure counts from the clock's edge at the driver of its port, so that the port
# drivers weigh alike in both sessions. Setup and hold are the constraint on the data at the
# driver of its port, without uncertainty, and an output is the arrival at its pin.
proc arrival {pin clock transition early} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\\S+) f (\\S+)" $line -> rise fall]} {
      set window [expr {$transition eq "rise" ? $rise : $fall}]
      if {[regexp {^(-?[\d.]+):(-?[\d.]+)$} $window -> low high]} {
        return [expr {$early ? $low : $high}]
      }
    }
  }
  error "no $transition arrival of $clock at [get_full_name $pin]"
}

proc figure {port clock kind reference transition early} {
  if {$kind in {output clock}} {
    return [arrival [get_ports $port] $reference $transition $early]
  }
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  set path_end [lindex [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side] 0]
  if {$path_end eq "" || [get_property $path_end endpoint_clock] eq ""} {
    error "no $side check on a path from $port"
  }
  set capture [get_full_name [get_property $path_end endpoint_clock]]
  if {$capture ne $clock} {
    error "the $side path from $port is captured by $capture"
  }
  set port_arrival [get_property [lindex [get_property $path_end points] 0] arrival]
  set data [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $port_arrival}]
  set latency [sta::time_sta_ui [$path_end target_clk_delay]]
  set margin [sta::time_sta_ui [$path_end margin]]
  if {$kind eq "setup"} {
    return [expr {$data + $margin - $latency}]
  }
  return [expr {$latency + $margin - $data}]
}

proc finish_report {title lines failures} {
  set channel [open $::report_file w]
  puts $channel "$title\n"
  foreach line $lines {
    puts $channel $line
  }
  puts $channel ""
  foreach failure $failures {
    puts $channel "FAIL $failure"
  }
  puts $channel [expr {[llength $failures] ? "FAIL" : "PASS"}]
  close $channel
  puts [exec cat $::report_file]
  exit [expr {[llength $failures] ? 1 : 0}]
}

# Every figure of every arc, as lines "figure PORT KIND TRANSITION SIDE VALUE", and failures.
proc measure {} {
  set lines {}
  set failures {}
  foreach arc $::arcs {
    lassign $arc port clock kind reference
    foreach {transition side} [dict get $::items $kind] {
      if {[catch {figure $port $clock $kind $reference $transition [expr {$side eq "early"}]} value]} {
        lappend failures "$port $kind $transition $side: $value"
      } else {
        lappend lines [format "figure %s %s %s %s %.3f" $port $kind $transition $side $value]
      }
    }
  }
  return [list $lines $failures]
}

# FLAT TIMING
if {$role eq "flat"} {
  set report_title "Flat timing of the model's arcs"
  source [file join [file dirname [file normalize [info script]]] sta_corner.tcl]
  lassign [measure] lines failures

  # Nets that the extraction left out would time as ideal wires.
  set bare_nets 0
  foreach driver $unannotated_drivers {
    if {[sta::is_clock $driver] || [llength [get_ports -quiet -of_objects [get_nets -of_objects $driver]]]} {
      incr bare_nets
    }
  }
  if {$bare_nets} {
    lappend failures "$bare_nets clock or port nets have no parasitics"
  }
  lappend lines "" "layout: $def_file" "parasitics: $spef_file"
  finish "$report_title at $corner" $lines $failures
}

# MODEL AT THE TOP
# The model is timed as the top will time it, one instance with the port drivers, loads and
# derates of the block's own constraints.
set title "Timing model against flat timing at $corner"
set model_file $::env(CHECK_MODEL)
set flat_file $::env(CHECK_FLAT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file constraints/txgb_common.sdc
foreach input [list $model_file $flat_file $sdc_file] {
  if {![file exists $input]} {
    finish_report $title {} [list "missing input $input"]
  }
}

# The flat session's figures, which must have passed.
set channel [open $flat_file]
set flat_lines [split [string trim [read $channel]] "\n"]
close $channel
if {[lindex $flat_lines end] ne "PASS"} {
  set causes [lmap line [lsearch -all -inline $flat_lines {FAIL *}] {string range $line 5 end}]
  finish_report $title {} [concat $causes [list "the flat session failed"]]
}
set flat {}
foreach line $flat_lines {
  if {[string match "figure *" $line]} {
    if {[llength $line] != 6 || ![string is double -strict [lindex $line 5]]} {
      finish_report $title {} [list "flat figure not understood: $line"]
    }
    dict set flat [lrange $line 1 4] [lindex $line 5]
  }
}

# Port drivers, loads and derates as the block's own constraints give them.
set channel [open $sdc_file]
set sdc [read $channel]
close $channel
if {![regexp -line {^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]$} $sdc -> driver driver_pin] ||
    ![regexp -line {^set_load (\S+) \[all_outputs\]$} $sdc -> load]} {
  finish_report $title {} [list "port drivers and loads of $sdc_file not understood"]
}
set derates [regexp -all -line -inline {^set_timing_derate -(early|late) -(cell|net)_delay ([\d.]+)$} $sdc]
if {[llength $derates] != 16} {
  finish_report $title {} [list "derates of $sdc_file not understood"]
}

# One instance of the model, with the ports of the compared arcs.
if {[catch {read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz} error] ||
    [catch {read_liberty $model_file} error]} {
  finish_report $title {} [list "Liberty not read: $error"]
}
# The timer takes a table entry up to its first character that is no number, so every entry
# is checked here.
set channel [open $model_file]
set liberty [read $channel]
close $channel
set unread {}
foreach {-> group list} [regexp -all -inline {(values|index_\d)\s*\(([^)]*)\)} $liberty] {
  foreach row [regexp -all -inline {"[^"]*"} $list] {
    foreach item [split [string trim $row \"] ,] {
      if {![string is double -strict [string trim $item]]} {
        lappend unread "$group entry '[string trim $item]'"
      }
    }
  }
}
if {[llength $unread]} {
  finish_report $title {} [lmap item [lrange $unread 0 9] {string cat "model table not understood: " $item}]
}

set cell [get_lib_cells -quiet */txgb]
if {[llength $cell] != 1} {
  finish_report $title {} [list "$model_file has no cell txgb"]
}
set ports {}
foreach arc $arcs {
  lassign $arc port clock
  foreach name [list [regsub {\[\d+\]$} $port ""] $clock] {
    set lib_port [[lindex $cell 0] find_liberty_port $name]
    if {$lib_port eq "NULL"} {
      finish_report $title {} [list "the model has no port $name"]
    }
    set range ""
    if {[$lib_port is_bus]} {
      set bits {}
      set members [$lib_port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    dict set ports $name "[get_property [get_lib_pins */txgb/$name] direction] $range$name"
  }
}
set netlist_file [file rootname $report_file]_top.v
set channel [open $netlist_file w]
puts $channel "module model_top ([join [dict keys $ports] {, }]);"
dict for {name declaration} $ports {
  puts $channel "  $declaration;"
}
puts $channel "  txgb block ([join [lmap name [dict keys $ports] {string cat ".$name" "($name)"}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $netlist_file
link_design model_top

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name lane01_clk -period 2000 [get_ports lane01_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_generated_clock -name fwd0 -source [get_ports lane01_clk] -divide_by 1 [get_ports lane0_fwd_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $driver -pin $driver_pin [all_inputs]
set_load $load [all_outputs]
set_input_delay 0 -clock core_clk [get_ports tl_data*]
set_input_delay 0 -clock ring_clk [get_ports {ring_capture ring_shift}]
set_output_delay 0 -clock core_clk [get_ports tl_credit]
set_output_delay 0 -clock lane01_clk [get_ports lane0_data*]

# The model's setup and hold hold the block's derates, and its delays do not, so the cell
# derate of the constraints applies to the model as to any cell. It scales no check.
foreach {-> side kind factor} $derates {
  set_timing_derate -$side -${kind}_delay $factor
}

# COMPARISON
lassign [measure] figures failures
set lines [list [format "%-16s %-7s %-5s %-6s %10s %10s %10s" port kind edge side model flat difference]]
foreach line $figures {
  lassign $line -> port kind transition side model
  set key [list $port $kind $transition $side]
  if {![dict exists $flat $key]} {
    lappend failures "no flat figure for $key"
    continue
  }
  set difference [expr {$model - [dict get $flat $key]}]
  lappend lines [format "%-16s %-7s %-5s %-6s %10.1f %10.1f %+10.1f" $port $kind $transition $side $model \
    [dict get $flat $key] $difference]
  if {abs($difference) > $tolerance} {
    lappend failures [format "%s %s %s %s: model %.1f ps, flat %.1f ps, %+.1f ps apart, more than %.1f" \
      $port $kind $transition $side $model [dict get $flat $key] $difference $tolerance]
  }
}

lappend lines "" \
  "setup and hold: constraint on the data at its driver from the clock edge at its driver, no uncertainty" \
  "output and clock: arrival at the pin from the clock edge at its driver" \
  "drivers, loads and derates: $sdc_file, on the flat layout and on the model" \
  [format "limit: %.1f ps either way" $tolerance] "model: $model_file" "flat: $flat_file"

finish_report $title $lines $failures
