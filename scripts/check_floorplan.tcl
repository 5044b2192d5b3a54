set previous_stage place
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/lib/geometry.tcl

set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# FLOW SETTINGS
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  if {[layer_level $low] < [layer_level M1] || [layer_level $high] > [layer_level M7]} {
    fail "$kind routing layers $range reach beyond M1 to M7"
  }
}
if {[lindex [split $signal_layers -] 1] ne "M7"} {
  fail "signal routing stops at [lindex [split $signal_layers -] 1], not M7"
}
if {$scan_domains ne {core_clk 9 lane01_clk 1 lane2_clk 1 ring_clk 1} || $scan_chain_limit > 1000} {
  fail "scan settings {$scan_domains} limit $scan_chain_limit differ from the test plan"
}

# OUTLINE AND UTILIZATION
# Frozen for each level: die and core in um, the die area goal in um2, and the
# synthesized cells and macros over the core in percent.
set frozen_outlines {
  txgb {
    die {0 0 169.56 84.78} core {2.16 2.16 167.40 82.62} area {14374 14377} utilization 52.0
  }
  txgb_compact {
    die {0 0 158.76 79.38} core {2.16 2.16 156.60 77.22} area {0 12650} utilization 60.0
  }
  txgb_lp {
    die {0 0 158.76 79.38} core {2.16 2.16 156.60 77.22} area {12602 12603} utilization 60.0
  }
  txgb_sp {
    die {0 0 163.08 81.54} core {2.16 2.16 160.92 79.38} area {13297 13298} utilization 60.0
  }
}
if {![dict exists $frozen_outlines $level]} {
  error "level $level has no frozen outline"
}
set frozen_die [dict get $frozen_outlines $level die]
set frozen_core [dict get $frozen_outlines $level core]
set die_area_goal [dict get $frozen_outlines $level area]
set utilization_goal [dict get $frozen_outlines $level utilization]

set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box frozen} [list die $die $frozen_die core $core $frozen_core] {
  set drawn [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  foreach value $drawn target $frozen {
    if {abs($value - $target) > 0.0005} {
      fail "$name is ([join $drawn {, }]) um, not the frozen ([join $frozen {, }])"
      break
    }
  }
}
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
if {$die_area < [lindex $die_area_goal 0] || $die_area > [lindex $die_area_goal 1]} {
  fail [format "die area is %.1f um2, outside %s to %s" $die_area {*}$die_area_goal]
}
set die_ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($die_ratio - 2.0) > 0.005} {
  fail [format "die is %.3f times as wide as high, not 2" $die_ratio]
}

set netlist_channel [open $netlist_file]
set synthesized_area 0.0
foreach line [split [read $netlist_channel] "\n"] {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> cell] ||
      [regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s+\(} $line -> cell]} {
    set master [[ord::get_db] findMaster $cell]
    if {$master ne "NULL"} {
      set synthesized_area [expr {$synthesized_area + [master_area $master]}]
    }
  }
}
close $netlist_channel
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $synthesized_area / $core_area}]
if {abs($utilization - $utilization_goal) > 1.0} {
  fail [format "synthesized cells and macros fill %.1f %% of the core, not %.0f %%" $utilization $utilization_goal]
}

# MACROS
set banks {}
set fifo_rams {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[regexp {u_ingress[./].*u_bank(\d)} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  } elseif {[regexp {u_fifo\d[./]} [$inst getName]]} {
    lappend fifo_rams $inst
  } else {
    fail "macro [$inst getName] is neither a bank nor a FIFO"
  }
}
if {[dict size $banks] != 4 || [llength $fifo_rams] != 5} {
  fail "found [dict size $banks] banks and [llength $fifo_rams] FIFO macros, not 4 and 5"
}

# The pin edge is the side of the macro that holds its signal pins.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr count
    }
  }
  set x [expr {($sum / $count - [$box xMin]) / [$box dx]}]
  return [expr {$x > 0.9 ? "east" : ($x < 0.1 ? "west" : "inside")}]
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set wanted [expr {[string match *u_ingress* $name] ? {MY east} : {R0 west}}]
  if {$bank_pins_outward && [regexp {u_bank[02][./]} $name]} {
    set wanted {R0 west}
  }
  if {[$inst getOrient] ne [lindex $wanted 0] || [pin_edge $inst] ne [lindex $wanted 1]} {
    fail "macro $name stands [$inst getOrient] with pins [pin_edge $inst], not [lindex $wanted 0] with pins [lindex $wanted 1]"
  }
  if {[$box dy] <= [$box dx]} {
    fail "macro $name is not upright"
  }
  if {[$box yMin] % [to_dbu 0.048] || [$box xMin] % [to_dbu 0.054]} {
    fail "macro $name is off the site and M4 grid"
  }
}

if {[dict size $banks] == 4} {
  lassign [lmap bank {0 1 2 3} {[dict get $banks $bank] getBBox}] bank0 bank1 bank2 bank3
  if {[$bank0 xMin] != [$bank2 xMin] || [$bank1 xMin] != [$bank3 xMin] || [$bank0 xMin] >= [$bank1 xMin] ||
      [$bank0 yMin] <= [$bank2 yMin] || [$bank1 yMin] <= [$bank3 yMin]} {
    fail "banks do not stand in two columns of two"
  }
  set channel [to_dbu [expr {2 * $macro_halo + $tapped_row_width + $row_end_margin + 1.0}]]
  if {[$bank0 xMin] - [$core xMin] > $channel || [$bank1 xMin] - [$bank0 xMax] > $channel} {
    fail "bank columns do not stand next to the west edge"
  }
}
set fifo_west [$core xMax]
set fifo_east [$core xMin]
foreach inst $fifo_rams {
  set fifo_west [expr {min($fifo_west, [[$inst getBBox] xMin])}]
  set fifo_east [expr {max($fifo_east, [[$inst getBBox] xMax])}]
}
set output_x {}
foreach inst [$block getInsts] {
  if {[regexp {u_lane(01|2)_out[./]lane_data} [$inst getName]]} {
    lappend output_x [lindex [centre_of $inst] 0]
  }
}
if {[llength $output_x] == 0} {
  fail "no lane output registers found"
} elseif {[lindex [lsort -real $output_x] [expr {[llength $output_x] / 2}]] <= [microns $fifo_east]} {
  fail "lane output registers do not stand east of the FIFO macros"
}

# Each macro is flush with a core edge or leaves a tapped row beside it. A gap
# within two halos holds no row.
set halo [to_dbu $macro_halo]
set row_room [to_dbu $tapped_row_width]
foreach inst $macros {
  set box [$inst getBBox]
  set gaps [list [expr {[$box xMin] - [$core xMin]}] $halo [expr {[$core xMax] - [$box xMax]}] $halo]
  foreach other $macros {
    set side [$other getBBox]
    if {$other eq $inst || [$side yMax] <= [$box yMin] || [$side yMin] >= [$box yMax]} {
      continue
    }
    if {[$side xMin] >= [$box xMax]} {
      lappend gaps [expr {[$side xMin] - [$box xMax]}] [expr {2 * $halo}]
    }
  }
  foreach {gap halos} $gaps {
    if {$gap > $halos && $gap < $halos + $row_room} {
      fail "macro [$inst getName] leaves a channel of [microns $gap] um, too narrow for a tapped row"
    }
  }
}
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $row_room} {
    fail "row [$row getName] is [microns [[$row getBBox] dx]] um long, too short for a tap"
  }
}

# KEEP-OUTS
set intruders [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMin] < [$keep_out xMax] + $halo && [$keep_out xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep_out yMax] + $halo && [$keep_out yMin] - $halo < [$box yMax]} {
      dict lappend intruders [$macro getName] [$inst getName]
    }
  }
}
dict for {macro cells} $intruders {
  fail "[llength $cells] cells stand in the halo of $macro, such as [lindex $cells 0]"
}

# PINS
set pin_sides {
  west  {^(tl_.*|core_clk|core_rst_n)$}
  east  {^lane.*$}
  north {^ring_.*$}
  south {^(scan_.*|test_mode)$}
}
set pin_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M9"} {
          fail "supply pin $name lies on [[$shape getTechLayer] getName], not M9"
        }
      }
    }
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$shape getTechLayer]
  if {[$layer getRoutingLevel] < [layer_level M1] || [$layer getRoutingLevel] > [layer_level M7]} {
    fail "pin $name lies on [$layer getName], outside M1 to M7"
  }
  set side [expr {[$shape xMin] <= [$die xMin] ? "west" : [$shape xMax] >= [$die xMax] ? "east" :
    [$shape yMax] >= [$die yMax] ? "north" : [$shape yMin] <= [$die yMin] ? "south" : "inside"}]
  foreach {wanted pattern} $pin_sides {
    if {[regexp $pattern $name] && $side ne $wanted} {
      fail "pin $name stands on the $side edge, not the $wanted"
    }
  }
  dict set pin_y $name [expr {([$shape yMin] + [$shape yMax]) / 2}]
}

proc span {pin_y pattern} {
  set ys [lmap {name y} $pin_y {expr {[regexp $pattern $name] ? $y : [continue]}}]
  return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $ys]
}
lassign [span $pin_y {^lane2_data}] lane2_low lane2_high lane2_ys
lassign [span $pin_y {^lane0_data}] lane0_low lane0_high lane0_ys
lassign [span $pin_y {^lane1_data}] lane1_low lane1_high lane1_ys
if {!($lane2_low > $lane0_high && $lane0_low > $lane1_high)} {
  fail "east pins do not run lane 2, lane 0, lane 1 from north to south"
}
foreach lane {0 1 2} {
  set ys [set lane${lane}_ys]
  set clock_y [dict get $pin_y lane${lane}_fwd_clk]
  set above [llength [lmap y $ys {expr {$y > $clock_y ? 1 : [continue]}}]]
  if {abs(2 * $above - [llength $ys]) > 1} {
    fail "lane${lane}_fwd_clk has $above of [llength $ys] data pins above it, not half"
  }
}
set lane2_clock [dict get $pin_y lane2_clk]
if {$lane2_clock < $lane2_low || $lane2_clock > $lane2_high} {
  fail "lane2_clk does not enter at lane 2"
}
set lane01_clock [dict get $pin_y lane01_clk]
if {$lane01_clock > $lane0_low || $lane01_clock < $lane1_high} {
  fail "lane01_clk does not enter between lanes 0 and 1"
}
lassign [span $pin_y {^(tl_|core_)}] west_low west_high
set centre [expr {([$core yMin] + [$core yMax]) / 2.0}]
if {abs(($west_low + $west_high) / 2.0 - $centre) > 0.02 * [$core dy]} {
  fail "west pins are not centred on the core"
}

# SCAN CHAINS
set register_clocks [dict create]
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -edge_triggered] {
    dict lappend register_clocks [[sta::sta_to_db_inst $register] getName] [get_name $clock]
  }
}

# Follows a net back through buffers and inverters to the flop or port that drives it.
proc chain_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [$inst getName]
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set chain_channel [open $scan_chain_file]
gets $chain_channel
set chains {}
while {[gets $chain_channel line] >= 0} {
  lassign [split $line "\t"] chain clock scan_in scan_out length position instance
  dict lappend chains $chain [list $clock $scan_in $scan_out $instance]
}
close $chain_channel

set expected_clocks {}
foreach {clock count} {core_clk 9 lane01_clk 1 lane2_clk 1 ring_clk 1} {
  lappend expected_clocks {*}[lrepeat $count $clock]
}
if {[dict size $chains] != [llength $expected_clocks]} {
  fail "[dict size $chains] scan chains, not [llength $expected_clocks]"
}
set stitched {}
dict for {chain flops} $chains {
  set clock [lindex $flops 0 0]
  if {$clock ne [lindex $expected_clocks $chain]} {
    fail "chain $chain shifts on $clock, not [lindex $expected_clocks $chain]"
  }
  if {$clock eq "core_clk" && [llength $flops] > 1000} {
    fail "chain $chain holds [llength $flops] flops, over 1000"
  }
  set previous [lindex $flops 0 1]
  foreach flop $flops {
    set name [string map {[ \\[ ] \\]} [lindex $flop 3]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "chain $chain names $name, which the layout lacks"
      continue
    }
    lappend stitched $name
    set clocks [lsort -unique [expr {[dict exists $register_clocks $name] ? [dict get $register_clocks $name] : {}}]]
    if {$clocks ne [list $clock]} {
      fail "chain $chain holds $name, clocked by {$clocks}"
    }
    if {[chain_source [[$inst findITerm SI] getNet]] ne $previous} {
      fail "scan input of $name is not driven by $previous"
    }
    set previous $name
  }
  set out_net [[$block findBTerm [lindex $flops 0 2]] getNet]
  if {[chain_source $out_net] ne $previous} {
    fail "[lindex $flops 0 2] is not driven by the last flop of chain $chain"
  }

  # The last flop may not take its data from another clock domain.
  set last [$block findInst $previous]
  if {$last ne "NULL"} {
    foreach start [get_fanin -to [get_pins [$last getName]/D] -startpoints_only -only_cells -trace_arcs all] {
      if {[get_full_name $start] eq ""} {
        continue
      }
      set start_name [[sta::sta_to_db_inst $start] getName]
      if {[dict exists $register_clocks $start_name] && $clock ni [dict get $register_clocks $start_name]} {
        fail "chain $chain ends on [$last getName], which captures from [dict get $register_clocks $start_name]"
        break
      }
    }
  }
}
set scan_flops [lmap inst [$block getInsts] {expr {[$inst findITerm SI] ne "NULL" ? [$inst getName] : [continue]}}]
if {[lsort $scan_flops] ne [lsort $stitched]} {
  fail "chains hold [llength $stitched] flops for [llength $scan_flops] scan flops"
}

# RESULT
if {[llength $failures]} {
  error "floorplan check failed: [llength $failures] faults"
}
puts [format "floorplan check passed: utilization %.1f %%, die ratio %.3f, %d chains" $utilization $die_ratio [dict size $chains]]
