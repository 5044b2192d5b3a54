# INPUTS
# The make rule gives CHECK_CORNER (SS or FF), CHECK_DEF, CHECK_SPEF and CHECK_REPORT, and the
# sourcing script sets report_title.
set corner $::env(CHECK_CORNER)
set def_file $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)
set report_file $::env(CHECK_REPORT)
set sdc_file constraints/txgb_func.sdc
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Writes the report and ends the session, with status 1 unless every item passed.
proc finish {title lines failures} {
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

file mkdir [file dirname $report_file]
if {$corner ni {SS FF}} {
  finish "$report_title at $corner" {} [list "unknown corner $corner"]
}
# CHECK_SPEF=placement times a placed layout on the flow's placement estimate instead.
set inputs [list $def_file $sdc_file]
if {$spef_file ne "placement"} {
  lappend inputs $spef_file
}
foreach input $inputs {
  if {![file exists $input]} {
    finish "$report_title at $corner" {} [list "missing input $input"]
  }
}

# LIBRARIES
# Every threshold flavour is read, because the layout may use any of them. The register
# files have a typical view only.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
foreach flavour {RVT LVT SLVT} {
  foreach group [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
      SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# LAYOUT
read_def $def_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file eq "placement"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}

# Nets that the extraction left out would time as ideal wires. Drivers of loaded nets
# without parasitics are kept, so each check can tell whether one lies on its paths.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated_drivers {}
set listed 0
set expected 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr expected $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
      finish "$report_title at $corner" {} [list "unannotated driver $name not found"]
    }
    incr listed

    # CTS leaves dummy loads with open outputs, which time nothing.
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend unannotated_drivers {*}$driver
    }
  } elseif {[string trim $line] ne ""} {
    finish "$report_title at $corner" {} [list "parasitic annotation line not understood: $line"]
  }
}
if {$listed != $expected} {
  finish "$report_title at $corner" {} [list "$listed drivers without parasitics listed for $expected"]
}

# The early and late arrival, in ps, that the rising edge of a clock at its source gives at a
# pin, from report_arrival. A clock pin takes its rise (r) alone, a data pin both transitions.
proc edge_arrival {pin clock {transitions r}} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set early {}
  set late {}
  foreach line [split $text "\n"] {
    if {![regexp "^\\($clock \\^\\) (.*)\$" $line -> entries]} {
      continue
    }
    foreach {transition window} $entries {
      if {$transition ni {r f}} {
        error "arrival at [get_full_name $pin] not understood: $line"
      }
      if {$transition ni $transitions || $window eq "---:---"} {
        continue
      }
      if {![regexp {^(-?[\d.]+):(-?[\d.]+)$} $window -> low high]} {
        error "arrival at [get_full_name $pin] not understood: $line"
      }
      lappend early $low
      lappend late $high
    }
  }
  if {![llength $early]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
