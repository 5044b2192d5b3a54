package require json

# INPUTS
# The wrapper gives STOPPED_NETLIST, STOPPED_SPEF, STOPPED_VCD, STOPPED_REPORT and
# STOPPED_WINDOW (start and end in ns, as the bench printed them).
set netlist_file $::env(STOPPED_NETLIST)
set spef_file $::env(STOPPED_SPEF)
set vcd_file $::env(STOPPED_VCD)
set report_file $::env(STOPPED_REPORT)
lassign $::env(STOPPED_WINDOW) window_start window_end
set sdc_file constraints/txgb_func.sdc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64}
set macro_limit_mw 3.0                  ;# per macro, as the block's limits count it
set annotated_minimum 95.0

# Writes the report and ends the session, with status 1 unless every item passed.
proc finish {lines failures} {
  set channel [open $::report_file w]
  puts $channel "Power with the link stopped, TT corner\n"
  foreach line $lines {
    puts $channel $line
  }
  puts $channel ""
  foreach failure $failures {
    puts $channel "FAIL $failure"
  }
  puts $channel [expr {[llength $failures] ? "FAIL" : "PASS"}]
  close $channel
  exit [expr {[llength $failures] ? 1 : 0}]
}

set lines [list "netlist  $netlist_file" "spef     $spef_file" "vcd      $vcd_file"]
foreach input [list $netlist_file $spef_file $vcd_file $sdc_file] {
  if {![file exists $input] || [file size $input] == 0} {
    finish $lines [list "missing input $input"]
  }
}
if {![string is double -strict $window_start] || ![string is double -strict $window_end]
    || $window_end <= $window_start} {
  finish $lines [list "window not understood: $::env(STOPPED_WINDOW)"]
}
lappend lines [format "window   %.3f ns to %.3f ns, %.3f ns" $window_start $window_end \
  [expr {$window_end - $window_start}]]

# LIBRARIES
# Every threshold flavour is read, because the layout may use any of them. The register
# files have a typical view only.
foreach flavour {RVT LVT SLVT} {
  foreach group [list AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
      OA_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib \
      SIMPLE_${flavour}_TT_nldm_211120.lib.gz] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# NETLIST AND PARASITICS
if {[catch {read_verilog $netlist_file} message] || [catch {link_design txgb} message]} {
  finish $lines [list "netlist could not be linked: $message"]
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef_file} message]} {
  finish $lines [list "parasitics could not be read: $message"]
}

# ACTIVITY
# The VCD holds the window alone, so its activity is the window's.
if {[catch {read_vcd -scope txgb_stopped_tb/dut $vcd_file} message]} {
  finish $lines [list "activity could not be read: $message"]
}
with_output_to_variable annotation {report_activity_annotation}
set pins_total 0
set pins_vcd 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr pins_total $count
    if {$source eq "vcd"} {
      set pins_vcd $count
    }
  } elseif {[string trim $line] ne ""} {
    finish $lines [list "activity annotation line not understood: $line"]
  }
}
if {$pins_total == 0} {
  finish $lines [list "no pins in the activity annotation"]
}
set annotated_share [expr {100.0 * $pins_vcd / $pins_total}]
lappend lines [format "annotated %d of %d pins from the VCD, %.1f %% (at least %.0f)" \
  $pins_vcd $pins_total $annotated_share $annotated_minimum] ""

# POWER BY GROUP
with_output_to_variable power_text {report_power -digits 5 -format json}
if {[catch {::json::json2dict $power_text} power]} {
  finish $lines [list "power report could not be read"]
}
lappend lines [format "%-16s %10s %10s %10s %10s" "group, mW" internal switching leakage total]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $power $group total]} {
    finish $lines [list "power report has no group $group"]
  }
  set row [format "%-16s" $group]
  foreach part {internal switching leakage total} {
    append row [format " %10.3f" [expr {1e3 * [dict get $power $group $part]}]]
  }
  lappend lines $row
}
set total_mw [expr {1e3 * [dict get $power Total total]}]

# MACROS
set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
if {![llength $macros]} {
  finish $lines [list "no macros in the netlist"]
}
# The instance table bypasses with_output_to_variable, so it goes through a file.
set macro_json [file rootname $report_file]_macros.json
report_power -instances $macros -digits 5 -format json > $macro_json
set channel [open $macro_json]
set macro_text [read $channel]
close $channel
if {[catch {::json::json2dict $macro_text} macro_power] || [llength $macro_power] != [llength $macros]} {
  finish $lines [list "macro power report $macro_json could not be read"]
}
lappend lines "" [format "%-34s %-20s %10s" "macro" master "total, mW"]
set macro_sum_mw 0.0
foreach entry [lsort -dictionary -index 0 [lmap entry $macro_power {list [dict get $entry name] [dict get $entry total]}]] {
  lassign $entry name watts
  set master [get_property [get_cells $name] ref_name]
  set macro_sum_mw [expr {$macro_sum_mw + 1e3 * $watts}]
  lappend lines [format "%-34s %-20s %10.3f" $name $master [expr {1e3 * $watts}]]
}
lappend lines [format "%-34s %-20s %10.3f" "all macros" "" $macro_sum_mw]

# LIMIT FIGURE
set macro_allowance_mw [expr {$macro_limit_mw * [llength $macros]}]
lappend lines "" [format "macros counted at %.1f mW each: %d, %.1f mW" $macro_limit_mw \
  [llength $macros] $macro_allowance_mw]
lappend lines [format "power_mw %.2f" [expr {$total_mw + $macro_allowance_mw}]]

set failures {}
if {$annotated_share < $annotated_minimum} {
  lappend failures [format "only %.1f %% of pins annotated from the VCD" $annotated_share]
}
if {!($total_mw > 0.0)} {
  lappend failures "total power is not positive"
}
finish $lines $failures
