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
set stage_label ECO3
set report_lines {}
source [file join $flow_dir_eco txgb_eco_lib.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

# CELLS OF THE CHANGE
# Lane 2's output registers take an asynchronous reset. Each lane bit is a
# fixed row piece at the east edge: scan buffer, register and port inverter.
# The register with the reset is narrower than the scan flop and takes its
# origin, and a tie cell for its set input takes part of the freed sites, so
# no other cell moves. Lanes 0 and 1 keep their output stages.
set cleared_lanes {lane2 64}
set lane_register_master DFFASRHQNx1_ASAP7_75t_SL
set tie_master TIEHIx1_ASAP7_75t_R
set reset_cluster 16                  ;# register reset pins on one buffer
set reset_buffer_master BUFx4_ASAP7_75t_R
set place_window 20000                ;# dbu around a new cell's target that its free sites may lie in

# Register names in the database escape their brackets.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name"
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

proc is_register {inst} {
  return [string match {*DFF*} [[$inst getMaster] getName]] || [string match {SDF*} [[$inst getMaster] getName]]
}

# Registers in a net's fan-in, through gates alone, up to the ports.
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
    if {[llength [$current getBTerms]]} {
      continue
    }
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

proc new_cell {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    fail "cell $name of $master could not be made"
  }
  return $inst
}

# Nets whose pins change are kept by name, since some of them go away later.
proc mark_changed {args} {
  foreach net $args {
    lappend ::changed_names [$net getName]
  }
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc connect_pins {inst pairs} {
  foreach {pin net} $pairs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
  }
}

set cells_before [placement_state]
set wires_before [wire_state]
set test_mode_net [[$block findBTerm test_mode] getNet]

# LANE OUTPUT STAGES
# Each port is driven by an inverter from its register's QN, and the register
# is the lane's output register of that bit, found by name. The register's
# scan buffer, its other load on QN, then takes the register's scan input, so
# the chain passes the lane's bits by and keeps its order.
set lane_modules {lane2 u_lane2_out}
set changed_names {}
set new_cells {}
set registers [dict create]
set removed_registers {}
set bypassed {}
foreach {prefix bits} $cleared_lanes {
  set module [dict get $lane_modules $prefix]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set port_net [[$block findBTerm "${prefix}_data\[$bit\]"] getNet]
    set inverter [[driver_of $port_net] getInst]
    if {![string match INVx* [[$inverter getMaster] getName]]} {
      fail "${prefix}_data\[$bit\] is driven by [[$inverter getMaster] getName], not an inverter"
    }
    set data_net [pin_net $inverter A]
    set old_register [[driver_of $data_net] getInst]
    set old_name "$module.lane_data\[$bit\]\$_DFF_P_"
    if {[$old_register getName] ne [escaped $old_name] || [[[driver_of $data_net] getMTerm] getName] ne "QN"} {
      fail "${prefix}_data\[$bit\] is not driven from $old_name through its inverter"
    }
    set scan_buffer ""
    foreach iterm [$data_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inverter} {
        if {$scan_buffer ne "" || ![string match ${prefix}_scan_buffer_* [[$iterm getInst] getName]]} {
          fail "$old_name drives [[$iterm getInst] getName] beside its inverter and scan buffer"
        }
        set scan_buffer [$iterm getInst]
      }
    }
    if {$scan_buffer eq ""} {
      fail "$old_name has no scan buffer"
    }
    set box [$old_register getBBox]
    if {[$box xMax] != [[$inverter getBBox] xMin]} {
      fail "$old_name and its inverter are not side by side"
    }
    set x [$box xMin]
    set y [$box yMin]
    set orient [$old_register getOrient]
    set status [$old_register getPlacementStatus]
    set clock_net [pin_net $old_register CLK]
    set next_net [pin_net $old_register D]
    set scan_in_net [pin_net $old_register SI]
    set scan_enable_net [pin_net $old_register SE]

    # The flow keeps the lane cells and their nets out of repair, and they stay so.
    set held_nets {}
    foreach iterm [concat [$old_register getITerms] [$scan_buffer getITerms]] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held_nets $net
      }
    }
    $old_register setDoNotTouch 0
    $scan_buffer setDoNotTouch 0
    odb::dbInst_destroy $old_register
    lappend removed_registers $old_name
    set register [new_cell $lane_register_master [escaped "$module.lane_data\[$bit\]\$_DFF_PP0_"]]
    set tie [new_cell $tie_master eco3_${prefix}_set_tie_$bit]
    set tie_net [new_net eco3_${prefix}_set_$bit]
    connect_pins $register [list CLK $clock_net D $next_net QN $data_net SETN $tie_net]
    connect_pins $tie [list H $tie_net]
    [$scan_buffer findITerm A] disconnect
    [$scan_buffer findITerm A] connect $scan_in_net
    foreach {inst at} [list $register $x $tie [expr {$x + [[$register getMaster] getWidth]}]] {
      $inst setOrient $orient
      $inst setLocation $at $y
      $inst setPlacementStatus $status
    }
    if {[[$tie getBBox] xMax] > [[$inverter getBBox] xMin]} {
      fail "the register and tie of ${prefix}_data\[$bit\] do not fit the scan flop's sites"
    }
    foreach net [lsort -unique $held_nets] {
      $net setDoNotTouch 1
    }
    $scan_buffer setDoNotTouch 1
    dict lappend registers $prefix $register
    lappend new_cells $register $tie
    lappend bypassed $scan_buffer
    mark_changed $clock_net $next_net $data_net $scan_in_net $scan_enable_net $tie_net
  }
}
lappend report_lines "lane_registers [llength $removed_registers] register $lane_register_master"

# The chain then passes lane 2's bits through their scan buffers alone, up to
# 64 of them in a row, which func mode times as one path to scan_out. The
# buffers are taken out, and each load of a buffer's output takes its input.
set removed_buffers {}
foreach scan_buffer $bypassed {
  set in_net [pin_net $scan_buffer A]
  set out_net [pin_net $scan_buffer Y]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength [$out_net getBTerms]]} {
    fail "[$scan_buffer getName] drives a port"
  }
  foreach object [list $in_net $out_net $scan_buffer] {
    $object setDoNotTouch 0
  }
  foreach iterm $loads {
    [$iterm getInst] setDoNotTouch 0
  }
  lappend removed_buffers [$scan_buffer getName]
  odb::dbInst_destroy $scan_buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
  mark_changed $in_net
}
lappend report_lines "scan_buffers_removed [llength $removed_buffers]"

# RESET OF THE LANE REGISTERS
# The registers take the lane's reset as the RTL has it: the synchronizer's
# second stage, or the reset pin itself in test mode. The synchronizer's flop
# gives only QN, so the second stage is inverted back before an AO22.
proc reset_sources {domain} {
  set sync [find_inst "u_${domain}_reset_sync.second_q\$_DFF_PN0_"]
  return [list $sync [pin_net $sync QN] [pin_net $sync RESETN]]
}

proc place_near {inst target_x target_y} {
  global place_window
  set runs [filler_runs $target_x $target_y $place_window]
  place_in_runs $inst $target_x $target_y $runs eco3 0
}

foreach {prefix bits} $cleared_lanes {
  set domain $prefix
  lassign [reset_sources $domain] sync sync_qn pin_net
  set sync_box [$sync getBBox]
  set sync_x [$sync_box xMin]
  set sync_y [$sync_box yMin]

  set test_mode_n [new_net eco3_${domain}_test_mode_n]
  set released [new_net eco3_${domain}_reset_released]
  set reset_n [new_net eco3_${domain}_reset_n]
  set mode_inverter [new_cell INVx2_ASAP7_75t_R eco3_${domain}_test_mode_inverter]
  set stage_inverter [new_cell INVx2_ASAP7_75t_R eco3_${domain}_reset_stage_inverter]
  set reset_gate [new_cell AO22x1_ASAP7_75t_R eco3_${domain}_reset_gate]
  connect_pins $mode_inverter [list A $test_mode_net Y $test_mode_n]
  connect_pins $stage_inverter [list A $sync_qn Y $released]
  connect_pins $reset_gate [list A1 $test_mode_net A2 $pin_net B1 $test_mode_n B2 $released Y $reset_n]
  mark_changed $test_mode_net $sync_qn $pin_net $test_mode_n $released $reset_n

  # Clusters of registers in consecutive rows, each on a buffer west of its rows.
  set by_row {}
  foreach register [dict get $registers $prefix] {
    lappend by_row [list [[$register getBBox] yMin] $register]
  }
  set by_row [lsort -integer -index 0 $by_row]
  set buffers {}
  set cluster_index 0
  for {set first 0} {$first < [llength $by_row]} {incr first $reset_cluster} {
    set cluster [lrange $by_row $first [expr {$first + $reset_cluster - 1}]]
    set cluster_net [new_net eco3_${domain}_reset_n_$cluster_index]
    set buffer [new_cell $reset_buffer_master eco3_${domain}_reset_buffer_$cluster_index]
    connect_pins $buffer [list A $reset_n Y $cluster_net]
    set y_sum 0
    set x_min ""
    foreach entry $cluster {
      set register [lindex $entry 1]
      connect_pins $register [list RESETN $cluster_net]
      incr y_sum [lindex $entry 0]
      set register_x [[$register getBBox] xMin]
      set x_min [expr {$x_min eq "" ? $register_x : min($x_min, $register_x)}]
    }
    lappend buffers [list $buffer [expr {$x_min - 2000}] [expr {$y_sum / [llength $cluster]}]]
    mark_changed $cluster_net
    incr cluster_index
  }

  # The reset logic stands midway between the synchronizer and the buffers.
  set x_sum 0
  set y_sum 0
  foreach entry $buffers {
    lassign $entry buffer x y
    place_near $buffer $x $y
    lappend new_cells $buffer
    lassign [centre_of $buffer] x y
    set x_sum [expr {$x_sum + [to_dbu $x]}]
    set y_sum [expr {$y_sum + [to_dbu $y]}]
  }
  set logic_x [expr {($sync_x + $x_sum / [llength $buffers]) / 2}]
  set logic_y [expr {($sync_y + $y_sum / [llength $buffers]) / 2}]
  foreach inst [list $reset_gate $stage_inverter $mode_inverter] {
    place_near $inst $logic_x $logic_y
    lappend new_cells $inst
  }
  lappend report_lines [format "lane_reset %s sync %s registers %d buffers %d logic_at %.2f %.2f" $domain \
    [$sync getName] [llength $by_row] [llength $buffers] [microns $logic_x] [microns $logic_y]]
}
dict for {prefix lane_registers} $registers {
  foreach register $lane_registers {
    $register setDoNotTouch 1
  }
}

# RING ACKNOWLEDGE
# The ring's acknowledge synchronizer is the second stage of cfg_ack: the flop
# whose fan-in is the first stage, which reads u_link.cfg_ack.
set ack_first [find_inst {u_ring.u_core_sync.stage_q[0]$_DFF_P_}]
set ack_sync [find_inst {u_ring.u_core_sync.stage_q[3]$_DFF_P_}]
if {"u_link.cfg_ack\$_DFFE_PP_" ni [fanin_registers [pin_net $ack_first D]]} {
  fail "[$ack_first getName] does not read u_link.cfg_ack: [fanin_registers [pin_net $ack_first D]]"
}
if {[$ack_first getName] ni [fanin_registers [pin_net $ack_sync D]]} {
  fail "[$ack_sync getName] does not follow [$ack_first getName]"
}
set ack_sync_n [pin_net $ack_sync QN]
set ack_loads {}
foreach iterm [$ack_sync_n getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    lappend ack_loads $iterm
  }
}
if {![llength $ack_loads]} {
  fail "[$ack_sync getName] drives no logic"
}

# The filled flags are a shift register of the ring's reset, so the second
# flag rises two edges after the reset ends. They are not scan flops, and the
# chains keep release 3.0's order.
lassign [reset_sources ring] ring_sync ring_sync_qn ring_pin_net
set ring_clock [pin_net $ack_sync CLK]
set ring_test_mode_n [new_net eco3_ring_test_mode_n]
set ring_released [new_net eco3_ring_reset_released]
set ring_reset_n [new_net eco3_ring_reset_n]
set filled_0_n [new_net eco3_ring_filled_0_n]
set filled_0 [new_net eco3_ring_filled_0]
set filled_1_n [new_net eco3_ring_filled_1_n]
set filled_1 [new_net eco3_ring_filled_1]
set ack_seen_n [new_net eco3_ring_ack_seen_n]
set ring_mode_inverter [new_cell INVx2_ASAP7_75t_R eco3_ring_test_mode_inverter]
set ring_stage_inverter [new_cell INVx2_ASAP7_75t_R eco3_ring_reset_stage_inverter]
set ring_reset_gate [new_cell AO22x1_ASAP7_75t_R eco3_ring_reset_gate]
set filled_first [new_cell DFFHQNx1_ASAP7_75t_R [escaped {u_ring.ack_sync_filled[0]$_DFF_P_}]]
set filled_inverter [new_cell INVx1_ASAP7_75t_R eco3_ring_filled_0_inverter]
set filled_second [new_cell DFFHQNx1_ASAP7_75t_R [escaped {u_ring.ack_sync_filled[1]$_DFF_P_}]]
set filled_output_inverter [new_cell INVx1_ASAP7_75t_R eco3_ring_filled_1_inverter]
set ack_gate [new_cell AND2x2_ASAP7_75t_R eco3_ring_ack_seen_gate]
connect_pins $ring_mode_inverter [list A $test_mode_net Y $ring_test_mode_n]
connect_pins $ring_stage_inverter [list A $ring_sync_qn Y $ring_released]
connect_pins $ring_reset_gate [list A1 $test_mode_net A2 $ring_pin_net B1 $ring_test_mode_n B2 $ring_released Y $ring_reset_n]
connect_pins $filled_first [list CLK $ring_clock D $ring_reset_n QN $filled_0_n]
connect_pins $filled_inverter [list A $filled_0_n Y $filled_0]
connect_pins $filled_second [list CLK $ring_clock D $filled_0 QN $filled_1_n]
connect_pins $filled_output_inverter [list A $filled_1_n Y $filled_1]
connect_pins $ack_gate [list A $ack_sync_n B $filled_1 Y $ack_seen_n]
foreach iterm $ack_loads {
  lappend report_lines "ack_load [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
  $iterm disconnect
  $iterm connect $ack_seen_n
}
mark_changed $test_mode_net $ring_sync_qn $ring_pin_net $ring_clock $ack_sync_n $ring_test_mode_n \
  $ring_released $ring_reset_n $filled_0_n $filled_0 $filled_1_n $filled_1 $ack_seen_n

lassign [centre_of $ack_sync] ack_x ack_y
lassign [centre_of $ring_sync] ring_sync_x ring_sync_y
set ack_x [to_dbu $ack_x]
set ack_y [to_dbu $ack_y]
foreach inst [list $ack_gate $filled_output_inverter $filled_second $filled_inverter $filled_first] {
  place_near $inst $ack_x $ack_y
  lappend new_cells $inst
}
set ring_logic_x [expr {($ack_x + [to_dbu $ring_sync_x]) / 2}]
set ring_logic_y [expr {($ack_y + [to_dbu $ring_sync_y]) / 2}]
foreach inst [list $ring_reset_gate $ring_stage_inverter $ring_mode_inverter] {
  place_near $inst $ring_logic_x $ring_logic_y
  lappend new_cells $inst
}
lappend report_lines "ring_ack sync [$ack_sync getName] loads [llength $ack_loads] clock [$ring_clock getName]"

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
  lassign [centre_of $inst] x y
  lappend report_lines [format "placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
# The sites left between each lane 2 tie cell and its inverter take fillers.
filler_placement $fill_cells
global_connect
check_placement
set changed_nets {}
foreach name [lsort -unique $changed_names] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend changed_nets $net
  }
}
lappend report_lines "changed_nets [llength $changed_nets]"

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
proc reroute {nets drc_report} {
  global route_iterations
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
}
reroute $changed_nets $out_dir/txgb_eco_route_drc.rpt

# LANE BALANCE
# The register with the reset is slower than the scan flop, so lane 2's
# forwarded clock chain and the flavours of its registers and inverters are
# chosen again on the extracted wires, as in the flow's last stage.
# A chain cell may take any delay cell that fits the free sites of its row up
# to the next cell that is not a filler, so that no other cell moves.
proc slot_choices {inst choices} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set box [$inst getBBox]
  set limit [[$block getDieArea] xMax]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [[$other getMaster] isFiller] || [$other_box yMin] != [$box yMin] ||
        [$other_box xMin] < [$box xMin]} {
      continue
    }
    set limit [expr {min($limit, [$other_box xMin])}]
  }
  set fitting {}
  foreach cell $choices {
    if {[$box xMin] + [[$db findMaster $cell] getWidth] <= $limit} {
      lappend fitting $cell
    }
  }
  return $fitting
}

proc lane_chain_candidates {prefix choices} {
  set chains {{}}
  foreach inst [forwarded_chain $prefix] {
    set longer {}
    foreach chain $chains {
      foreach cell [slot_choices $inst $choices] {
        lappend longer [concat $chain [list $cell]]
      }
    }
    set chains $longer
  }
  return $chains
}

load_timing_modes
set chain_choices [dict create]
foreach {prefix bits} $cleared_lanes {
  dict set chain_choices $prefix [lane_chain_candidates $prefix $lane_delay_choices]
  lappend report_lines "chain_choices $prefix [llength [dict get $chain_choices $prefix]]"
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/txgb_eco_round.spef
  foreach scene $all_scenes {
    read_spef -corner $scene $out_dir/txgb_eco_round.spef
  }
  set before [placement_state]
  set balanced 0
  foreach {prefix bits} $cleared_lanes clock {fwd2} {
    set least ""
    dict for {scene slacks} [lane_window_slacks $clock $func_scenes] {
      lassign $slacks setup hold
      foreach slack [list [expr {$setup + $lane_timing_bias}] [expr {$hold - $lane_timing_bias}]] {
        if {$least eq "" || $slack < $least} {
          set least $slack
        }
      }
    }
    if {$least >= $lane_window_margin} {
      lappend report_lines [format "round %d forwarded %s least_slack_ps %.1f kept" $round $prefix $least]
      continue
    }
    lassign [balance_lane $prefix $bits $clock $func_scenes $lane_flavours [dict get $chain_choices $prefix] $lane_timing_bias] \
      least flavours cells start
    lappend report_lines [format "round %d forwarded %s least_slack_ps %.1f flavours %s chain %s was %s" $round $prefix \
      $least [join $flavours ,] [join $cells ,] [join $start ,]]
    incr balanced
  }

  # Flavours keep every pin where it is. A chain cell of another size fits its
  # slot but moves its pins, so its nets are routed again.
  set moved_nets {}
  set grown {}
  dict for {name state} [placement_state] {
    if {![dict exists $before $name]} {
      continue
    }
    regsub {_ASAP7_75t_[A-Z]+$} [lindex [dict get $before $name] 0] "" old_size
    regsub {_ASAP7_75t_[A-Z]+$} [lindex $state 0] "" new_size
    if {$old_size ne $new_size} {
      lappend grown [[$block findInst $name] getBBox]
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend moved_nets [$iterm getNet]
        }
      }
    }
  }
  set moved_nets [lsort -unique $moved_nets]
  lappend report_lines "round $round lanes_balanced $balanced rerouted_nets [llength $moved_nets]"
  puts [join [lrange $report_lines end-3 end] \n]
  if {![llength $moved_nets]} {
    break
  }

  # A chain cell of another size covers fillers of its row, which are taken
  # out, and the free sites are filled again once it is routed.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    foreach other $grown {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  reroute $moved_nets $out_dir/txgb_eco_route_drc.rpt
  filler_placement $fill_cells
  global_connect
}
file delete $out_dir/txgb_eco_round.spef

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

# CHANGES
# Every cell that was there before stands where it stood. Only lane 2's output
# registers and their scan buffers are gone, its port inverters and forwarded
# clock chain may have another master, and fillers may go under new cells.
set lane_inverter_names {}
foreach {prefix bits} $cleared_lanes {
  for {set bit 0} {$bit < $bits} {incr bit} {
    lappend lane_inverter_names [[[[[$block findBTerm "${prefix}_data\[$bit\]"] getNet] getFirstOutput] getInst] getName]
  }
}
set cells_after [placement_state]
set resized 0
set removed 0
dict for {name state} $cells_before {
  lassign $state master location orient
  if {[string match FILLER* $master]} {
    continue
  }
  if {![dict exists $cells_after $name]} {
    if {$name ni [lmap register $removed_registers {escaped $register}] && $name ni $removed_buffers} {
      fail "cell $name was removed"
    }
    incr removed
    continue
  }
  lassign [dict get $cells_after $name] new_master new_location new_orient
  if {$new_location ne $location || $new_orient ne $orient} {
    fail "cell $name moved from $location to $new_location"
  }
  if {$new_master ne $master} {
    if {$name ni $lane_inverter_names && ![string match {lane2_fwd_delay_*} $name]} {
      fail "cell $name changed from $master to $new_master"
    }
    incr resized
  }
}
set rerouted [rerouted_nets $wires_before]
lappend report_lines "cells_removed $removed cells_resized $resized cells_added [llength $new_cells]"
lappend report_lines "rerouted_nets [llength $rerouted]"

# SCAN CHAINS
# Release 3.0's chain list without lane 2's output registers. Each register
# that left a chain took one inversion with it, so every later flop of that
# chain sees its bit the other way round.
set chain_in [open $::env(STAGE_START)/place/txgb_scan_chains.tsv]
set chain_rows [split [string trim [read $chain_in]] \n]
close $chain_in
set header [lindex $chain_rows 0]
if {$header ne [join {chain clock scan_in scan_out length position instance inverted} \t]} {
  fail "release 3.0's chain list has the header $header"
}
set kept [dict create]
set passed_by [dict create]
set dropped 0
foreach row [lrange $chain_rows 1 end] {
  lassign [split $row \t] chain clock scan_in scan_out length position instance inverted
  if {$instance in $removed_registers} {
    dict incr passed_by $chain
    incr dropped
    continue
  }
  set flips [expr {[dict exists $passed_by $chain] ? [dict get $passed_by $chain] : 0}]
  dict lappend kept $chain [list $clock $scan_in $scan_out $instance [expr {($inverted + $flips) % 2}]]
}
if {$dropped != [llength $removed_registers]} {
  fail "$dropped of [llength $removed_registers] removed registers were in the chain list"
}
set chain_out [open $out_dir/txgb_scan_chains.tsv w]
puts $chain_out $header
dict for {chain rows} $kept {
  set position 0
  foreach row $rows {
    lassign $row clock scan_in scan_out instance inverted
    puts $chain_out [join [list $chain $clock $scan_in $scan_out [llength $rows] $position $instance $inverted] \t]
    incr position
  }
}
close $chain_out
dict for {chain count} $passed_by {
  lappend report_lines "scan_chain $chain registers_left $count length [llength [dict get $kept $chain]]"
}

# RESULTS
# The database and DEF are written before extraction, as in the flow.
write_db $out_dir/txgb_eco.odb
write_def $out_dir/txgb_eco.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out_dir/txgb_eco.v

drt::check_drc -output_file $out_dir/txgb_eco_drc.rpt
set drc_count [drc_markers $out_dir/txgb_eco_drc.rpt]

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
report_checks -scenes ss -through [get_pins eco3_ring_ack_seen_gate/Y] -path_delay max -format full -digits 1 >> $timing_report
report_checks -scenes ff -through [get_pins eco3_ring_ack_seen_gate/Y] -path_delay min -format full -digits 1 >> $timing_report
