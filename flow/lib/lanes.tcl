# Output stage of one lane data bit: the register that drives the port through
# its inverter. Buffers that placement put on QN are taken out, and every other
# load of QN (the scan chain) moves behind a scan buffer of its own, so that each
# register sees the same load.
proc build_output_stage {prefix bit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port "${prefix}_data\[$bit\]"
  set inverter [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  set inverter_input [$inverter findITerm A]
  set register [[[$inverter_input getNet] getFirstOutput] getInst]
  while {[$register findITerm QN] eq "NULL"} {
    set register [[[[$register findITerm A] getNet] getFirstOutput] getInst]
  }
  set output_net [[$register findITerm QN] getNet]

  # LOADS BEHIND BUFFERS
  set loads {}
  set ports {}
  set buffers {}
  set nets [list $output_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend ports {*}[$net getBTerms]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || $iterm eq $inverter_input} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm [concat $loads [list $inverter_input]] {
    $iterm disconnect
  }
  foreach bterm $ports {
    $bterm disconnect
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne $output_net && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  $inverter_input connect $output_net

  # SCAN BUFFER
  set scan_buffer [odb::dbInst_create $block [$db findMaster $::lane_scan_buffer] "${prefix}_scan_buffer_$bit"]
  set scan_net [odb::dbNet_create $block "${prefix}_scan_$bit"]
  [$scan_buffer findITerm A] connect $output_net
  [$scan_buffer findITerm Y] connect $scan_net
  foreach iterm $loads {
    $iterm connect $scan_net
  }
  foreach bterm $ports {
    $bterm connect $scan_net
  }

  $register swapMaster [$db findMaster $::lane_flop]
  $inverter swapMaster [$db findMaster $::lane_inverter]
  return [list $register $inverter $scan_buffer [llength $buffers]]
}

# Fixed place in the row that holds the given height, with the row's orientation.
proc place_in_row {inst x y} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $row_y && [$box xMin] <= $x && $x < [$box xMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no row at [microns $x] [microns $y] for [$inst getName]"
}

proc port_centre_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Forwarded clock chain of a lane, from the leaf net to the port driver.
proc forwarded_chain {prefix} {
  set block [ord::get_db_block]
  set chain {}
  for {set index 0} {[set inst [$block findInst "${prefix}_fwd_delay_$index"]] ne "NULL"} {incr index} {
    lappend chain $inst
  }
  return $chain
}

# Worst setup and hold slack of a lane's data ports against its forwarded clock,
# in each func scene: {scene {setup hold} ...}.
proc lane_window_slacks {clock scenes} {
  set result {}
  foreach scene $scenes {
    set slacks {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_group $clock -scenes $scene -path_delay $side -group_path_count 1] 0]
      lappend slacks [get_property $path slack]
    }
    lappend result $scene $slacks
  }
  return $result
}

# Early and late arrival of the forwarded clock at its port, in one scene.
proc forwarded_arrival {port clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_ports $port]}
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.]+):(-?\[0-9.]+)" $text -> early late]} {
    error "no rising arrival of $clock at $port in $scene"
  }
  return [list $early $late]
}

# Cells of a lane's data side: its registers and port inverters.
proc lane_data_cells {prefix bits} {
  set block [ord::get_db_block]
  set cells {}
  for {set bit 0} {$bit < $bits} {incr bit} {
    set inverter [[[[$block findBTerm "${prefix}_data\[$bit\]"] getNet] getFirstOutput] getInst]
    lappend cells $inverter [[[[$inverter findITerm A] getNet] getFirstOutput] getInst]
  }
  return $cells
}

# Same cell in another threshold flavour; the flavours share one footprint.
proc flavour_of {master flavour} {
  regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$flavour" name
  return $name
}

# Balances a lane's data against its forwarded clock. Each bit's register and
# inverter may take other threshold flavours, which keeps every pin where it
# is, and the chain may take any of the candidate cells, which fit its slots.
# Setup slack at the ports moves with the early arrival of the forwarded clock
# and hold slack against its late arrival, so each chain is judged by that
# arrival and each bit by the slacks it gives with the chain as it stands. The
# bits see the lane clock at slightly different times along its net, so for
# every chain each bit takes the pair of flavours that gives it the largest
# least slack over the scenes, after the bias that moves setup and hold slack
# apart, and the chain whose worst bit is best is kept.
proc balance_lane {prefix bits clock scenes flavours candidates bias} {
  set db [ord::get_db]
  set chain [forwarded_chain $prefix]
  set data [lane_data_cells $prefix $bits]
  set port "${prefix}_fwd_clk"
  foreach inst [concat $chain $data] {
    $inst setDoNotTouch 0
  }
  set start_chain [lmap inst $chain {[$inst getMaster] getName}]
  set start_data [lmap inst $data {[$inst getMaster] getName}]
  set base_arrivals {}
  foreach scene $scenes {
    lappend base_arrivals {*}[forwarded_arrival $port $clock $scene]
  }

  # DATA SIDE
  # Every bit is measured in every pair of flavours at once, since the bits do
  # not load one another: slacks by pair, then by bit, as {setup hold} per scene.
  set pairs {}
  foreach register_flavour $flavours {
    foreach inverter_flavour $flavours {
      lappend pairs [list $register_flavour $inverter_flavour]
    }
  }
  set pair_slacks {}
  foreach pair $pairs {
    set_lane_flavours $data $start_data $pair
    set by_bit [lrepeat $bits {}]
    foreach scene $scenes {
      set bit 0
      foreach slacks [lane_bit_slacks $prefix $bits $scene] {
        lset by_bit $bit [concat [lindex $by_bit $bit] $slacks]
        incr bit
      }
    }
    lappend pair_slacks $by_bit
  }

  # CHAIN
  # Chains that move the clock alike are judged once.
  set shifts {}
  foreach cells $candidates {
    foreach inst $chain cell $cells {
      $inst swapMaster [$db findMaster $cell]
    }
    set shift {}
    foreach scene $scenes {base_early base_late} $base_arrivals {
      lassign [forwarded_arrival $port $clock $scene] arrival_early arrival_late
      lappend shift [format %.1f [expr {$arrival_early - $base_early}]] [format %.1f [expr {$base_late - $arrival_late}]]
    }
    if {![dict exists $shifts $shift]} {
      dict set shifts $shift $cells
    }
  }

  # CHOICE
  set best ""
  dict for {shift cells} $shifts {
    set lane_least ""
    set choice {}
    for {set bit 0} {$bit < $bits} {incr bit} {
      set bit_best ""
      foreach pair $pairs by_bit $pair_slacks {
        set least ""
        foreach {setup hold} [lindex $by_bit $bit] {setup_shift hold_shift} $shift {
          foreach slack [list [expr {$setup + $setup_shift + $bias}] [expr {$hold + $hold_shift - $bias}]] {
            if {$least eq "" || $slack < $least} {
              set least $slack
            }
          }
        }
        if {$bit_best eq "" || $least > [lindex $bit_best 0]} {
          set bit_best [list $least $pair]
        }
      }
      lappend choice [lindex $bit_best 1]
      if {$lane_least eq "" || [lindex $bit_best 0] < $lane_least} {
        set lane_least [lindex $bit_best 0]
      }
      if {$best ne "" && $lane_least <= [lindex $best 0]} {
        break
      }
    }
    if {$best eq "" || $lane_least > [lindex $best 0]} {
      set best [list $lane_least $cells $choice]
    }
  }

  lassign $best least cells choice
  foreach inst $chain cell $cells {
    $inst swapMaster [$db findMaster $cell]
  }
  set counts {}
  for {set bit 0} {$bit < $bits} {incr bit} {
    set pair [lindex $choice $bit]
    set_lane_flavours [lrange $data [expr {2 * $bit}] [expr {2 * $bit + 1}]] \
      [lrange $start_data [expr {2 * $bit}] [expr {2 * $bit + 1}]] $pair
    dict incr counts [join $pair /]
  }
  foreach inst [concat $chain $data] {
    $inst setDoNotTouch 1
  }
  return [list $least [lmap {pair count} $counts {string cat $pair : $count}] $cells $start_chain]
}

# Gives the data cells of a lane, or of one bit, one pair of flavours:
# {register inverter}.
proc set_lane_flavours {cells masters pair} {
  set db [ord::get_db]
  lassign $pair register_flavour inverter_flavour
  foreach inst $cells master $masters {
    set flavour [expr {[string match INV* $master] ? $inverter_flavour : $register_flavour}]
    $inst swapMaster [$db findMaster [flavour_of $master $flavour]]
  }
}

# Setup and hold slack of each data port of a lane, in one scene: {setup hold} by bit.
proc lane_bit_slacks {prefix bits scene} {
  set result {}
  for {set bit 0} {$bit < $bits} {incr bit} {
    set port [get_ports "${prefix}_data\[$bit\]"]
    set slacks {}
    foreach side {max min} {
      lappend slacks [get_property [lindex [find_timing_paths -to $port -scenes $scene -path_delay $side] 0] slack]
    }
    lappend result $slacks
  }
  return $result
}

# Every chain of the given length from the candidate cells.
proc chain_candidates {cells length} {
  set chains {{}}
  for {set step 0} {$step < $length} {incr step} {
    set longer {}
    foreach chain $chains {
      foreach cell $cells {
        lappend longer [concat $chain [list $cell]]
      }
    }
    set chains $longer
  }
  return $chains
}

# Inverters that drive the lane data ports.
proc lane_output_inverters {} {
  set inverters {}
  foreach {prefix bits} $::lane_ports {
    for {set bit 0} {$bit < $bits} {incr bit} {
      lappend inverters [get_cells -of_objects [get_pins -of_objects [get_nets "${prefix}_data\[$bit\]"] -filter "direction == output"]]
    }
  }
  return $inverters
}
