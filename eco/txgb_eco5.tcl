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
set stage_label ECO5
set report_lines {}
source [file join $flow_dir_eco txgb_eco_lib.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

set eco_layers M2-M4      ;# new wires, the clock leaf's included
set route_margin 5.0      ;# um around the changed pins that the new wires may use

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

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc connect_pins {inst pairs} {
  foreach {pin net} $pairs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[$inst getName] has no pin $pin"
    }
    $iterm disconnect
    $iterm connect $net
  }
}

# SPARES
# A spare is free while every input sits on a tie net of the kit and its
# output drives nothing. Each is taken nearest to the cell that it serves.
proc free_spares {master} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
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
    if {$free && $inst ni $::taken} {
      lappend spares $inst
    }
  }
  return $spares
}

proc take_spare {master target} {
  lassign [centre_of $target] target_x target_y
  set best ""
  foreach inst [free_spares $master] {
    lassign [centre_of $inst] x y
    set distance [expr {hypot($x - $target_x, $y - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    fail "no free $master near [$target getName]"
  }
  lassign $best distance inst
  lappend ::taken $inst
  $inst setDoNotTouch 0
  lappend ::report_lines [format "used %s %s %.2f um from %s" [$inst getName] $master $distance [$target getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      lappend ::tie_nets $net
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
  return $inst
}

# The leaf of the ring's clock tree whose buffer stands nearest a flop.
proc nearest_ring_leaf {inst} {
  lassign [centre_of $inst] target_x target_y
  set best ""
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_*_ring_clk [$net getName]]} {
      continue
    }
    lassign [centre_of [[driver_of $net] getInst]] x y
    set distance [expr {hypot($x - $target_x, $y - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    fail "no leaf of ring_clk"
  }
  return [lindex $best 1]
}

set taken {}
set tie_nets {}

set cells_before [placement_state]
set wires_before [wire_state]

# THE RING'S HANDSHAKE FLOPS
# Release 3.2 drives cfg_req's AO32 from the handshake's reset on A1 and B1,
# the acknowledge synchronizer seen low on A2, cfg_req on A3 and cfg_loaded on
# B2, and cfg_loaded's AND2 from the load and the same reset. That reset is
# ECO 4's NAND2 of the ring in reset and the core in reset, as the ring's
# synchronizer of core_rst_n shows it.
set request [find_inst {u_ring.cfg_req$_DFFE_PP_}]
set loaded [find_inst {u_ring.cfg_loaded$_DFFE_PP_}]
set filled_first [find_inst {u_ring.ack_sync_filled[0]$_DFF_P_}]
set request_gate [[driver_of [pin_net $request D]] getInst]
set loaded_gate [[driver_of [pin_net $loaded D]] getInst]
if {[[$request_gate getMaster] getName] ne "AO32x1_ASAP7_75t_R" || [[$loaded_gate getMaster] getName] ne "AND2x2_ASAP7_75t_R"} {
  fail "cfg_req and cfg_loaded are driven by [[$request_gate getMaster] getName] and [[$loaded_gate getMaster] getName]"
}
set handshake_reset_n [$block findNet eco4_handshake_reset_n]
if {$handshake_reset_n eq "NULL"} {
  fail "release 3.2's handshake reset is missing"
}
if {[pin_net $request_gate A1] ne $handshake_reset_n || [pin_net $request_gate B1] ne $handshake_reset_n ||
    [pin_net $loaded_gate B] ne $handshake_reset_n} {
  fail "cfg_req's and cfg_loaded's gates do not take release 3.2's handshake reset"
}
set reset_gate [[driver_of $handshake_reset_n] getInst]
if {[$reset_gate getName] ne "spare_g14_nand2_1"} {
  fail "the handshake reset is driven by [$reset_gate getName]"
}

# cfg_req itself is the inverter of its flop's QN that feeds A3.
set request_net [pin_net $request_gate A3]
set request_inverter [[driver_of $request_net] getInst]
if {[[$request_inverter getMaster] getName] ni {INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R} ||
    [pin_net $request_inverter A] ne [pin_net $request QN]} {
  fail "A3 of cfg_req's gate is not cfg_req"
}

# The ring running, active high, is the net on which cfg_req's and
# cfg_loaded's gates stood before release 3.2 (net595 in its stage report).
# The cone comparison of the result with the patched synthesis checks it.
set ring_running [$block findNet net595]
if {$ring_running eq "NULL"} {
  fail "the ring's reset net net595 is missing"
}
set filled_first_n [pin_net $filled_first QN]
set ring_clock [pin_net $request CLK]
lappend report_lines "ring request_gate [$request_gate getName] loaded_gate [$loaded_gate getName] running [$ring_running getName] request [$request_net getName] filled_first_n [$filled_first_n getName] clock [$ring_clock getName]"

# REQUEST AGE AND CLEAR
# A flop holds the request seen low with the ring out of reset one edge
# earlier (the request recent). The clear is the NAND2 of both resets seen and
# the request not recent, so the NAND2 of release 3.2 is inverted first.
set recent_gate [take_spare NOR2x1_ASAP7_75t_R $request]
set recent_flop [take_spare DFFHQNx1_ASAP7_75t_R $recent_gate]
set both_inverter [take_spare INVx2_ASAP7_75t_R $request_gate]
set clear_gate [take_spare NAND2x1_ASAP7_75t_R $request_gate]
set recent_clock [nearest_ring_leaf $recent_flop]
set recent_d [new_net eco5_request_recent_d]
set settled [new_net eco5_request_settled]
set both_seen [new_net eco5_both_resets_seen]
set clear_n [new_net eco5_request_clear_n]
connect_pins $recent_gate [list A $request_net B $filled_first_n Y $recent_d]
connect_pins $recent_flop [list CLK $recent_clock D $recent_d QN $settled]
connect_pins $both_inverter [list A $handshake_reset_n Y $both_seen]
connect_pins $clear_gate [list A $both_seen B $settled Y $clear_n]
lappend report_lines "request_age flop [$recent_flop getName] clock [$recent_clock getName] gate [$recent_gate getName] inverter [$both_inverter getName] clear [$clear_gate getName]"

# cfg_req falls on the clear, and rises and cfg_loaded is set only with the
# ring out of reset.
connect_pins $request_gate [list A1 $clear_n B1 $ring_running]
connect_pins $loaded_gate [list B $ring_running]
lappend report_lines "rewired [$request_gate getName] A1 B1 [$loaded_gate getName] B"

# LOADS AFTER A CLEAR
# The load is an AND4 behind a buffer; its last input is the NAND2 of the
# core's request for a copy seen low and the update pending's QN. A flop holds
# the request cleared: the OAI21 of its QN and the load, with the clear, sets
# it on the clear and ends it on the next load. The pending update then counts
# only while the flop is low, so the NAND2 takes the NAND2 of the update
# pending and the flop's QN in place of the pending flag's QN.
set load_buffer [[driver_of [pin_net $loaded_gate A]] getInst]
if {![string match BUF* [[$load_buffer getMaster] getName]]} {
  fail "cfg_loaded's load input is driven by [[$load_buffer getMaster] getName]"
}
set load_net [pin_net $load_buffer A]
set load_gate [[driver_of $load_net] getInst]
set pending [find_inst {u_ring.cfg_pending$_DFFE_PP_}]
set pending_n [pin_net $pending QN]
set either_gate [[driver_of [pin_net $load_gate D]] getInst]
if {[[$load_gate getMaster] getName] ne "AND4x1_ASAP7_75t_R" || [[$either_gate getMaster] getName] ne "NAND2x1_ASAP7_75t_R" ||
    [pin_net $either_gate B] ne $pending_n} {
  fail "the load is not an AND4 whose input D is the NAND2 of the copy request and the pending update"
}
set pending_net ""
foreach iterm [$pending_n getITerms] {
  set inst [$iterm getInst]
  if {[string match INV* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
    set pending_net [pin_net $inst Y]
  }
}
if {$pending_net eq ""} {
  fail "no inverter gives the pending update itself"
}
lappend report_lines "load gate [$load_gate getName] net [$load_net getName] either [$either_gate getName] pending [$pending_net getName]"

set cleared_gate [take_spare OAI21x1_ASAP7_75t_R $either_gate]
set cleared_flop [take_spare DFFHQNx1_ASAP7_75t_R $cleared_gate]
set pending_gate [take_spare NAND2x1_ASAP7_75t_R $either_gate]
set cleared_clock [nearest_ring_leaf $cleared_flop]
set cleared_d [new_net eco5_request_cleared_d]
set cleared_n [new_net eco5_request_cleared_n]
set pending_open_n [new_net eco5_pending_open_n]
connect_pins $cleared_gate [list A1 $cleared_n A2 $load_net B $clear_n Y $cleared_d]
connect_pins $cleared_flop [list CLK $cleared_clock D $cleared_d QN $cleared_n]
connect_pins $pending_gate [list A $pending_net B $cleared_n Y $pending_open_n]
connect_pins $either_gate [list B $pending_open_n]
lappend report_lines "request_cleared flop [$cleared_flop getName] clock [$cleared_clock getName] gate [$cleared_gate getName] pending [$pending_gate getName]"

# THE CORE'S REQUEST FOR A COPY
# cfg_need's next state is an AND3; the NAND2 of it and cfg_stale's QN,
# inverted, waits for the stale flag to fall.
set need [find_inst {u_link.cfg_need$_DFF_P_}]
set stale [find_inst {u_link.cfg_stale$_DFFE_PP_}]
set need_old [pin_net $need D]
set need_gate [[driver_of $need_old] getInst]
if {[[$need_gate getMaster] getName] ne "AND3x1_ASAP7_75t_R"} {
  fail "cfg_need is driven by [[$need_gate getMaster] getName]"
}
set stale_n [pin_net $stale QN]
set need_nand [take_spare NAND2x1_ASAP7_75t_R $need]
set need_inverter [take_spare INVx2_ASAP7_75t_R $need]
set need_open_n [new_net eco5_need_open_n]
set need_d [new_net eco5_need_d]
connect_pins $need_nand [list A $need_old B $stale_n Y $need_open_n]
connect_pins $need_inverter [list A $need_open_n Y $need_d]
connect_pins $need [list D $need_d]
lappend report_lines "need gate [$need_gate getName] nand [$need_nand getName] inverter [$need_inverter getName] stale_n [$stale_n getName]"

# The kit's cells and tie nets are held from repair, and stay so once used.
set used [list $recent_gate $recent_flop $both_inverter $clear_gate $cleared_gate $cleared_flop $pending_gate \
  $need_nand $need_inverter]
set tie_nets [lsort -unique $tie_nets]
foreach object [concat $used $tie_nets] {
  $object setDoNotTouch 1
}
set changed_nets [concat [list $recent_d $settled $both_seen $clear_n $handshake_reset_n $ring_running $request_net \
  $filled_first_n $cleared_d $cleared_n $pending_open_n $load_net $pending_net $pending_n $need_old $stale_n \
  $need_open_n $need_d] [lsort -unique [list $recent_clock $cleared_clock]] $tie_nets]

foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
global_connect
lappend report_lines "changed_nets [llength $changed_nets] [lmap net $changed_nets {$net getName}]"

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
# The ring's clock leaf is routed again too, on the same layers.
set_routing_layers -signal $eco_layers -clock $eco_layers
route_only $changed_nets [list $window] $out_dir/txgb_eco_route_drc.rpt $eco_layers
set_routing_layers -signal $signal_layers -clock $clock_layers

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
lappend report_lines "rerouted_nets [llength $rerouted] $rerouted"
lappend report_lines "rerouted_other_nets [llength $others] $others"

# SCAN CHAINS
# The spare flops are not scan flops, so the chains are release 3.2's.
# The list is written anew, since a copy would keep the old file's date.
set chain_in [open $::env(STAGE_START)/eco/txgb_scan_chains.tsv]
set chains [read $chain_in]
close $chain_in
set chain_out [open $out_dir/txgb_scan_chains.tsv w]
puts -nonewline $chain_out $chains
close $chain_out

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
foreach scene {ss ff} delay {max min} {
  report_checks -scenes $scene -to [get_pins [$recent_flop getName]/D] -path_delay $delay \
    -format full -fields {slew capacitance} -digits 1 >> $timing_report
  report_checks -scenes $scene -through [get_pins [$clear_gate getName]/Y] -path_delay $delay -format full -digits 1 >> $timing_report
  foreach inst [list $cleared_flop $need] {
    report_checks -scenes $scene -to [get_pins [$inst getName]/D] -path_delay $delay \
      -format full -fields {slew capacitance} -digits 1 >> $timing_report
  }
}
