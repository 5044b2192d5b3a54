source [file join [file dirname [info script]] handoff_load.tcl]

# One corner a session: with several loaded, the fast model takes the slow clock-to-output.
if {[llength $corners] != 1} {
  error "a timing model takes exactly one corner, not '$corners'"
}
set corner [lindex $corners 0]
set model_file $::env(HANDOFF_MODEL)

write_timing_model -scene $corner -library_name txgb_func_$corner -cell_name txgb $model_file

# REGISTER FILES
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
set macro_inputs [get_pins -of_objects [get_cells $macro_names] -filter "direction == input"]
set macro_clocks {}
foreach pin $macro_inputs {
  if {[sta::is_clock $pin]} {
    lappend macro_clocks $pin
  }
}

# Whether a path starts or ends at a register file, or passes one.
proc touches_macro {path_end} {
  foreach point [get_property $path_end points] {
    if {[lindex [split [get_full_name [get_property $point pin]] /] 0] in $::macro_names} {
      return 1
    }
  }
  return 0
}

# A row for an arc that some path through a register file reaches: whether its worst path is
# one, the worst path's slack, and the worst slack through a register file.
set rows {}
proc estimate_row {arc worst any} {
  if {![llength $worst] || ![llength $any]} {
    return
  }
  set worst [lindex $worst 0]
  lappend ::rows [format "%-30s %-8s %12.1f %12.1f" $arc [expr {[touches_macro $worst] ? "yes" : "no"}] \
    [get_property $worst slack] [get_property [lindex $any 0] slack]]
}

# ESTIMATES
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [lsort -dictionary [lmap pin [all_inputs] {get_full_name $pin}]] {
  if {$port in $clock_ports} {
    continue
  }
  foreach {side check} {max setup min hold} {
    estimate_row "$port $check" [find_timing_paths -from [get_ports $port] -path_delay $side] \
      [find_timing_paths -from [get_ports $port] -to $macro_inputs -path_delay $side]
  }
}
foreach port [lsort -dictionary [lmap pin [all_outputs] {get_full_name $pin}]] {
  foreach {side check} {max "late output" min "early output"} {
    estimate_row "$port $check" [find_timing_paths -to [get_ports $port] -path_delay $side] \
      [find_timing_paths -from $macro_clocks -to [get_ports $port] -path_delay $side]
  }
}

# The minimum period is that of the worst path between the clock's own registers.
foreach clock [lsort [lmap item [all_clocks] {get_full_name $item}]] {
  if {[get_property [get_clocks $clock] is_generated] || ![llength [all_registers -clock [get_clocks $clock]]]} {
    continue
  }
  set from [all_registers -clock [get_clocks $clock] -clock_pins]
  set to [all_registers -clock [get_clocks $clock] -data_pins]
  estimate_row "$clock minimum period" [find_timing_paths -from $from -to $to -path_delay max] \
    [find_timing_paths -from $from -to $to -through [get_pins -of_objects [get_cells $macro_names]] -path_delay max]
}

# NOTES
set masters [lsort -unique [lmap name $macro_names {[[[ord::get_db_block] findInst $name] getMaster] getName}]]
set channel [open [file rootname $model_file]_notes.txt w]
puts $channel "Timing model [file tail $model_file] of txgb, func mode, corner $corner

The register files ([join $masters {, }]) have a typical view only, which every
corner takes with a 10% derate. An arc whose worst path runs through one of them is an
estimate (estimate yes). The table lists every arc that some path through a register file
reaches, with the slack of its worst path and the worst slack through a register file, in ps.
The setup and hold of every input, the clock to output of every output and the minimum
period of every clock were searched.
"
puts $channel [format "%-30s %-8s %12s %12s" arc estimate "worst slack" "via macro"]
foreach row $rows {
  puts $channel $row
}
if {![llength $rows]} {
  puts $channel "(none)"
}
puts $channel "
Setup and hold include the block's 5% early and late derates. The clock-to-output and clock
arcs do not, so the top derates the instance's delays as those of any cell, which scales no
check. The model carries no path exceptions. The top creates the forwarded clocks fwd0, fwd1
and fwd2 on lane0_fwd_clk, lane1_fwd_clk and lane2_fwd_clk, and holds each lane's data within
50 ps of its forwarded clock at the pins."
close $channel
