set sdc_file $::env(READBACK_SDC)
set netlist_file $::env(READBACK_NETLIST)
set report_file $::env(READBACK_REPORT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Writes the report and ends the session, with status 1 unless every item passed.
proc finish {lines failures} {
  set channel [open $::report_file w]
  puts $channel "Constraints $::sdc_file read back on $::netlist_file\n"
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

foreach input [list $sdc_file $netlist_file] {
  if {![file exists $input]} {
    finish {} [list "missing input $input"]
  }
}

# The constraints must name no script of this machine.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set failures {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*source\s} $line]} {
    lappend failures "the constraints source a script: $line"
  }
}

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
foreach flavour {RVT LVT SLVT} {
  foreach group [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
      OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
      SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_verilog $netlist_file
link_design txgb

# CONSTRAINTS
# Every message of the reader counts as a fault, because a name that matches nothing is
# only a warning there.
utl::redirectStringBegin
set stopped [catch {read_sdc $sdc_file} error]
set messages [utl::redirectStringEnd]
if {$stopped} {
  finish {} [concat $failures [list "read_sdc stopped: $error"]]
}
foreach line [split $messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "read_sdc said: $line"
  }
}

# CONTENT
set paths [find_timing_paths -path_delay max -group_path_count 1]
if {![llength $paths]} {
  lappend failures "no timed path"
}
set lines [list [format "%-12s %10s  %s" clock period source]]
set generated_ports {}
foreach clock [all_clocks] {
  set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
  lappend lines [format "%-12s %10.1f  %s" [get_full_name $clock] [get_property $clock period] [join $sources]]
  if {[get_property $clock is_generated]} {
    lappend generated_ports {*}$sources
  }
}
if {![llength [all_clocks]]} {
  lappend failures "no clocks"
}

# The resets are bounded by a maximum delay instead of a port delay, and the forwarded
# clocks leave as clocks, so only these ports may go without one. The spare flops of the
# kit have their clock pins tied, so only they may go without a clock. Unconstrained
# endpoints are counted and not judged, since case analysis leaves many in shift mode.
set expected [dict create \
  -no_input_delay [lmap port [get_ports *_rst_n] {get_full_name $port}] \
  -no_output_delay $generated_ports \
  -no_clock [lmap pin [get_pins -quiet spare_*/CLK] {get_full_name $pin}] \
  -multiple_clock {} -loops {} -generated_clocks {}]
lappend lines "" [format "%-26s %6s %9s" "check_setup" listed expected]
dict for {check names} $expected {
  with_output_to_variable text [list check_setup -verbose $check]
  set items {}
  set warnings {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> item]} {
      lappend items $item
    } elseif {[string trim $line] ne ""} {
      lappend warnings [string trim $line]
    }
  }
  lappend lines [format "%-26s %6d %9d" $check [llength $items] [llength $names]]
  foreach item $items {
    if {$item ni $names} {
      lappend failures "check_setup $check: $item"
    }
  }
  if {[llength $warnings] && ![llength $items]} {
    lappend failures "check_setup $check: [join $warnings]"
  }
}

with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
lappend lines [format "%-26s %6d" -unconstrained_endpoints [regexp -all -line {^\s+\S+\s*$} $text]]

finish $lines $failures
