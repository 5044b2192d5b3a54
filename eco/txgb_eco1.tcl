set previous_stage eco
set timing_corners {ss ff tt}
set layout_flavours {SL}
set ::clock_tree_built 1
set flow_dir_eco [file dirname [file normalize [info script]]]
source [file join $flow_dir_eco .. flow setup.tcl]
source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/lanes.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/modes.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set out_dir $::env(ECO1_DIR)
file mkdir $out_dir
set report_lines {}

proc fail {message} {
  puts "ECO1 FAIL $message"
  exit 1
}

proc register_cell {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    fail "no register $name"
  }
  return $inst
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

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# One line a net: its wire's opcode count, length and box, to find the nets that routing changed.
proc wire_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set state [$net getName] none
      continue
    }
    set box [$wire getBBox]
    if {$box eq "NULL" || [catch {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]} corners]} {
      set corners {}
    }
    dict set state [$net getName] [list [$wire length] [$wire getLength] {*}$corners]
  }
  return $state
}

proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

set cells_before [placement_state]
set wires_before [wire_state]

# OBJECTS OF THE PATCH
# The drop flag and the count's bits are found by their register names, and the
# rest by the pins that join them.
set drop_flag [register_cell {u_ingress.credit_error$_DFF_P_}]
set drop_flag_n [pin_net $drop_flag QN]
set top_bit [register_cell {u_link.credit_errors[15]$_DFFE_PP_}]
set top_bit_n [pin_net $top_bit QN]

# The count takes the drop flag through two gates, which between them read no
# other signal but the reset: an inverter for the increment and an AND for the
# hold. Scan inputs are the only other loads of the flag.
set enable_gates {}
foreach iterm [$drop_flag_n getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    lappend enable_gates $iterm
  }
}
if {[llength $enable_gates] != 2} {
  fail "the drop flag feeds [llength $enable_gates] gates, not the two of the count's enable"
}

# Bit 15's next value is its own bit XNOR the carry from bits 14:0, which exists
# as a net that is low exactly when bits 14:0 are all ones.
set top_next [driver_of [pin_net $top_bit D]]
set carry_n ""
foreach net [input_nets [$top_next getInst]] {
  set gate [[driver_of $net] getInst]
  if {![string match XNOR2* [[$gate getMaster] getName]]} {
    continue
  }
  foreach input [input_nets $gate] {
    set source [[driver_of $input] getInst]
    if {[string match INV* [[$source getMaster] getName]] && [lsearch -exact [input_nets $source] $top_bit_n] >= 0} {
      continue
    }
    set carry_n $input
  }
}
if {$carry_n eq ""} {
  fail "no carry into bit 15 of the count"
}
lappend report_lines "drop_flag_n [$drop_flag_n getName]" "top_bit_n [$top_bit_n getName]" "carry_n [$carry_n getName]"
foreach iterm $enable_gates {
  lappend report_lines "enable_gate [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
}

# NETLIST CHANGE
# full = carry_n NOR top_bit_n, high when all 16 bits are ones.
# enable_n = drop_flag_n OR full takes the drop flag's place at both gates, so
# a full count neither grows nor wraps.
set full_net [odb::dbNet_create $block eco1_credit_errors_full]
set enable_net [odb::dbNet_create $block eco1_credit_errors_enable_n]
set full_gate [odb::dbInst_create $block [$db findMaster NOR2x1_ASAP7_75t_R] eco1_credit_errors_full_nor]
set enable_gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_R] eco1_credit_errors_enable_or]
[$full_gate findITerm A] connect $carry_n
[$full_gate findITerm B] connect $top_bit_n
[$full_gate findITerm Y] connect $full_net
[$enable_gate findITerm A] connect $drop_flag_n
[$enable_gate findITerm B] connect $full_net
[$enable_gate findITerm Y] connect $enable_net
foreach iterm $enable_gates {
  $iterm disconnect
  $iterm connect $enable_net
}
set changed_nets [list $drop_flag_n $top_bit_n $carry_n $full_net $enable_net]

# PLACEMENT
# Each new cell takes free sites, now filler cells, in the row nearest to the
# pins that it joins. Every existing cell is locked, and only the fillers under
# the new cell are removed; a gap left beside it gets one-site fillers.
proc pins_centre {nets inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_on_fill {inst target_x target_y} {
  global db report_lines
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set window 10000
  set rows [dict create]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isFiller]} {
      continue
    }
    set box [$other getBBox]
    if {abs([$box yMin] - $target_y) > $window || abs([$box xMin] - $target_x) > $window} {
      continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $other]
  }
  set best ""
  dict for {y fillers} $rows {
    set fillers [lsort -integer -index 0 $fillers]
    set start 0
    while {$start < [llength $fillers]} {
      set end $start
      while {$end + 1 < [llength $fillers] &&
             [lindex $fillers [expr {$end + 1}] 0] == [lindex $fillers $end 1]} {
        incr end
      }
      set run_start [lindex $fillers $start 0]
      set run_end [lindex $fillers $end 1]
      for {set index $start} {$index <= $end} {incr index} {
        set x [lindex $fillers $index 0]
        if {$x + $width > $run_end} {
          break
        }
        set cost [expr {abs($x + $width / 2.0 - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y [lrange $fillers $start $end]]
        }
      }
      set start [expr {$end + 1}]
    }
  }
  if {$best eq ""} {
    fail "no free sites for [$inst getName] within 10 um"
  }
  lassign $best cost x y run
  set orient ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      set orient [$row getOrient]
    }
  }
  set freed_start ""
  set freed_end ""
  foreach filler $run {
    lassign $filler filler_start filler_end filler_inst
    if {$filler_end <= $x || $filler_start >= $x + $width} {
      continue
    }
    lappend report_lines "removed [$filler_inst getName] [[$filler_inst getMaster] getName] under [$inst getName]"
    set freed_start [expr {$freed_start eq "" ? $filler_start : min($freed_start, $filler_start)}]
    set freed_end [expr {$freed_end eq "" ? $filler_end : max($freed_end, $filler_end)}]
    odb::dbInst_destroy $filler_inst
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set site [[$db findMaster FILLERxp5_ASAP7_75t_R] getWidth]
  set gap 0
  foreach {from to} [list $freed_start $x [expr {$x + $width}] $freed_end] {
    for {set at $from} {$at < $to} {incr at $site} {
      set filler [odb::dbInst_create $block [$db findMaster FILLERxp5_ASAP7_75t_R] "eco1_fill_[incr gap]_[$inst getName]"]
      $filler setOrient $orient
      $filler setLocation $at $y
      $filler setPlacementStatus PLACED
      lappend report_lines "added [$filler getName] FILLERxp5_ASAP7_75t_R beside [$inst getName]"
    }
  }
  lappend report_lines [format "placed %s %s at %.3f %.3f %s, %.2f um from the centre of its pins" \
    [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] $orient [microns $cost]]
}

foreach inst [$block getInsts] {
  if {$inst ni [list $full_gate $enable_gate]} {
    $inst setPlacementStatus LOCKED
  }
}
# The OR goes beside the two gates that it drives, and the NOR between the OR
# and bit 15, whose carry and output it reads.
lassign [pins_centre [list $enable_net] $enable_gate] x y
place_on_fill $enable_gate $x $y
lassign [centre_of $enable_gate] enable_x enable_y
lassign [centre_of $top_bit] bit_x bit_y
place_on_fill $full_gate [to_dbu [expr {($enable_x + $bit_x) / 2.0}]] [to_dbu [expr {($enable_y + $bit_y) / 2.0}]]
global_connect
foreach inst [list $full_gate $enable_gate] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_placement

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
global_route -start_incremental
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/txgb_eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ANTENNAS
set antenna_rounds 0
while {[check_antennas -report_file $out_dir/antenna_$antenna_rounds.rpt] > 0} {
  if {[incr antenna_rounds] > 3} {
    fail "antenna violations remain after three repairs"
  }
  repair_antennas
  detailed_route -output_drc $out_dir/txgb_eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
lappend report_lines "antenna_repairs $antenna_rounds"
global_connect

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# CHANGES
# Every cell that the patch did not add stands where it stood, and no clock or
# lane output net has new wires.
set cells_after [placement_state]
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    if {![string match FILLER* [lindex $state 0]]} {
      fail "cell $name was removed"
    }
  } elseif {[dict get $cells_after $name] ne $state} {
    fail "cell $name moved or changed from $state to [dict get $cells_after $name]"
  }
}
set wires_after [wire_state]
set rerouted {}
dict for {name state} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $state} {
    lappend rerouted $name
  }
}
set guarded {}
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK" || [string match clknet* $name] || [string match *_clk* $name] ||
      [regexp {^lane[012]_(data|fwd)} $name]} {
    lappend guarded $name
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend guarded $name
    }
  }
}
lappend report_lines "rerouted_nets [llength $rerouted] [lsort $rerouted]"
lappend report_lines "rerouted_clock_or_lane_nets [llength [lsort -unique $guarded]]"

# RESULTS
# The database and DEF are written before extraction, as in the flow.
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
report_checks -scenes ss -through [get_pins eco1_credit_errors_enable_or/Y] -path_delay max -format full -digits 1 >> $timing_report
report_checks -scenes ff -through [get_pins eco1_credit_errors_enable_or/Y] -path_delay min -format full -digits 1 >> $timing_report

if {[llength [lsort -unique $guarded]]} {
  fail "clock or lane output nets were rerouted: [lsort -unique $guarded]"
}
