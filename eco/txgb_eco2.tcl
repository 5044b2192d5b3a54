set previous_stage eco
set timing_corners {ss ff tt}
set layout_flavours {SL}
set ::clock_tree_built 1
set ::env(BUILD_DIR) $::env(STAGE_START)
set flow_dir_eco [file dirname [file normalize [info script]]]
source [file join $flow_dir_eco .. flow setup.tcl]
source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/lanes.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/modes.tcl
set stage_label ECO2
set report_lines {}
source [file join $flow_dir_eco txgb_eco_lib.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

set eco_layers M2-M4      ;# new wires; the changed nets' old wires lie on M1 to M4
set route_margin 5.0      ;# um around the changed pins that the new wires may use

proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc is_register {inst} {
  return [string match {*DFF*} [[$inst getMaster] getName]] || [string match {SDF*} [[$inst getMaster] getName]]
}

# Registers in a net's fan-in, through gates alone.
proc fanin_registers {net} {
  set registers {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[$current getName] in $seen} {
      continue
    }
    lappend seen [$current getName]
    set inst [[driver_of $current] getInst]
    if {[is_register $inst]} {
      lappend registers [$inst getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [lsort -unique $registers]
}

set cells_before [placement_state]
set wires_before [wire_state]

# OBJECTS OF THE CHANGE
# status_open loads through one AOI21: its next state is low in reset, and
# otherwise high when it is already set or when the reset wait has ended. The
# wait's input of that gate is the net that is low exactly when every bit of
# the wait count is zero.
set status_open [find_register {u_link.status_open$*}]
set status_open_n [pin_net $status_open QN]
set next_gate [[driver_of [pin_net $status_open D]] getInst]
if {![string match AOI21* [[$next_gate getMaster] getName]]} {
  fail "status_open loads through [[$next_gate getMaster] getName], not an AOI21"
}
set hold_pin ""
set wait_pin ""
foreach pin {A1 A2} {
  if {[pin_net $next_gate $pin] eq $status_open_n} {
    set hold_pin $pin
  } else {
    set wait_pin $pin
  }
}
if {$hold_pin eq "" || $wait_pin eq ""} {
  fail "the AOI21 before status_open does not hold its own output on A1 or A2"
}
set wait_done_n [pin_net $next_gate $wait_pin]
set wait_registers [fanin_registers $wait_done_n]
if {[llength $wait_registers] != 6 || [llength [lsearch -all -inline -glob $wait_registers {u_link.wait_count*}]] != 6} {
  fail "the wait input of [$next_gate getName] reads $wait_registers, not the six bits of the wait count"
}
set config_valid_n [pin_net [find_register {u_link.config_valid$*}] QN]
set cfg_ack_n [pin_net [find_register {u_link.cfg_ack$*}] QN]
lappend report_lines "found next_gate [$next_gate getName] [[$next_gate getMaster] getName] wait_pin $wait_pin" \
  "found wait_done_n [$wait_done_n getName] from [llength $wait_registers] wait_count bits" \
  "found config_valid_n [$config_valid_n getName]" "found cfg_ack_n [$cfg_ack_n getName]"

# SPARES
# A spare is free while every input sits on a tie net of the kit and its
# output drives nothing. The NAND2 nearest the AOI21 is taken first, then the
# NOR2 nearest that NAND2.
proc free_spares {master_pattern} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
        set free 0
      }
      if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      lappend spares $inst
    }
  }
  return $spares
}

proc nearest {candidates target} {
  lassign [centre_of $target] target_x target_y
  set best ""
  foreach inst $candidates {
    lassign [centre_of $inst] x y
    set distance [expr {hypot($x - $target_x, $y - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    fail "no free spare near [$target getName]"
  }
  return $best
}

lassign [nearest [free_spares NAND2x1_*] $next_gate] nand_distance nand_gate
lassign [nearest [free_spares NOR2x1_*] $nand_gate] nor_distance nor_gate
lappend report_lines [format "used %s %s %.2f um from %s" [$nand_gate getName] [[$nand_gate getMaster] getName] \
  $nand_distance [$next_gate getName]]
lappend report_lines [format "used %s %s %.2f um from %s" [$nor_gate getName] [[$nor_gate getMaster] getName] \
  $nor_distance [$nand_gate getName]]
lappend report_lines "rewired [$next_gate getName] [[$next_gate getMaster] getName] $wait_pin"

# NETLIST CHANGE
# ready = wait_done_n NOR config_valid_n, high once the wait has ended and the
# copy has arrived; ready_n = ready NAND cfg_ack_n, low once the copy's
# handshake has ended too. ready_n takes the wait's place at the AOI21.
set tie_nets {}
foreach inst [list $nand_gate $nor_gate] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend tie_nets [$iterm getNet]
      $iterm disconnect
    }
  }
}
set tie_nets [lsort -unique $tie_nets]
set ready [odb::dbNet_create $block eco2_status_ready]
set ready_n [odb::dbNet_create $block eco2_status_ready_n]
[$nor_gate findITerm A] connect $wait_done_n
[$nor_gate findITerm B] connect $config_valid_n
[$nor_gate findITerm Y] connect $ready
[$nand_gate findITerm A] connect $ready
[$nand_gate findITerm B] connect $cfg_ack_n
[$nand_gate findITerm Y] connect $ready_n
[$next_gate findITerm $wait_pin] disconnect
[$next_gate findITerm $wait_pin] connect $ready_n
set changed_nets [concat [list $wait_done_n $config_valid_n $cfg_ack_n $ready $ready_n] $tie_nets]

# Layers that the changed nets' old wires use, so that the report can give
# every layer that the change touches.
proc wire_layers {nets} {
  set layers {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach box [wire_boxes $wire] {
      lappend layers [[lindex $box 0] getName]
    }
  }
  return [lsort -unique $layers]
}
set old_layers [wire_layers $changed_nets]

# ROUTING
# The changed nets lose their wires and are routed again inside the box of
# their pins and a margin, with every other wire held.
set x_min ""
foreach net $changed_nets {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
}
set margin [to_dbu $route_margin]
set window [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
lappend report_lines [format "window %.2f %.2f %.2f %.2f" {*}[lmap value $window {microns $value}]]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
route_only $changed_nets [list $window] $out_dir/txgb_eco_route_drc.rpt $eco_layers

if {[check_antennas -report_file $out_dir/antenna_0.rpt] > 0} {
  fail "the changed nets break antenna rules"
}
global_connect
set new_layers [wire_layers $changed_nets]
lappend report_lines "layers old [join $old_layers ,] new [join $new_layers ,] all [join [lsort -unique [concat $old_layers $new_layers]] ,]"

# CHANGES
# A metal-only change: the same cells in the same places, fill included.
set cells_after [placement_state]
if {[dict size $cells_after] != [dict size $cells_before]} {
  fail "the cell count changed from [dict size $cells_before] to [dict size $cells_after]"
}
check_cells_kept $cells_before
set rerouted [rerouted_nets $wires_before]
set changed_names [lmap net $changed_nets {$net getName}]
set others [lmap name $rerouted {expr {$name in $changed_names ? [continue] : $name}}]
set guarded [guarded_nets $rerouted]
lappend report_lines "rerouted_nets [llength $rerouted] $rerouted"
lappend report_lines "rerouted_other_nets [llength $others] $others"
lappend report_lines "rerouted_clock_or_lane_nets [llength $guarded] $guarded"

# RESULTS
write_db $out_dir/txgb_eco.odb
write_def $out_dir/txgb_eco.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out_dir/txgb_eco.v

drt::check_drc -output_file $out_dir/txgb_eco_drc.rpt
set drc_count [drc_markers $out_dir/txgb_eco_drc.rpt]

load_timing_modes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $timing_corners {
  write_spef $out_dir/txgb_eco_$corner.spef
}
foreach scene $all_scenes {
  read_spef -corner $scene $out_dir/txgb_eco_[lindex [split $scene _] end].spef
}

# REPORTS
set report [open $out_dir/txgb_eco.rpt w]
foreach line [concat $report_lines [clock_tree_lines $func_scenes] [lane_lines $func_scenes] [timing_lines $all_scenes] [area_lines]] {
  puts $report $line
}
puts $report "router_violations $drc_count"
puts $report [format "runtime_s %.1f" [expr {([clock milliseconds] - $flow_start) / 1000.0}]]
close $report

set timing_report $out_dir/txgb_eco_timing.rpt
file delete $timing_report
foreach scene $all_scenes {
  foreach clock [all_clocks] {
    report_checks -scenes $scene -path_group [get_name $clock] -path_delay min_max -group_path_count 2 \
      -format full_clock_expanded -fields {slew capacitance} -digits 1 >> $timing_report
  }
}
foreach scene {ss ff} delay {max min} {
  report_checks -scenes $scene -through [get_pins [$nand_gate getName]/Y] -path_delay $delay -format full -digits 1 >> $timing_report
}

if {[llength $guarded]} {
  fail "clock or lane output nets were rerouted: $guarded"
}
if {[llength $others]} {
  fail "nets other than the changed ones were rerouted: $others"
}
if {$drc_count > 0} {
  fail "$drc_count router violations"
}
