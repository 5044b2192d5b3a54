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
      set path [lindex [find_timing_paths -path_group $clock -scene $scene -path_delay $side -group_path_count 1] 0]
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

# Cells of a lane's data side: its group drivers, registers and port inverters.
proc lane_data_cells {prefix bits} {
  set block [ord::get_db_block]
  set cells {}
  for {set group 0} {[set inst [$block findInst ${prefix}_group_driver_$group]] ne "NULL"} {incr group} {
    lappend cells $inst
  }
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

# Balances a lane's data against its forwarded clock. The data side may take
# other threshold flavours (one for the group drivers, one for the registers,
# one for the inverters), which keeps every pin where it is, and the chain may
# take any of the candidate cells, which fit its slots. Setup slack at the
# ports moves with the early arrival of the forwarded clock and hold slack
# against its late arrival, so each chain is judged by that arrival and each
# data side by the slacks it gives with the chain as it stands. The choice with
# the largest least slack over the scenes, after the bias that moves setup and
# hold slack apart, is kept.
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
    lappend base_arrivals $scene [forwarded_arrival $port $clock $scene]
  }

  # DATA SIDE
  set data_slacks {}
  foreach group_flavour $flavours {
    foreach register_flavour $flavours {
      foreach inverter_flavour $flavours {
        foreach inst $data master $start_data {
          set flavour [expr {[string match BUF* $master] ? $group_flavour : [string match INV* $master] ? $inverter_flavour : $register_flavour}]
          $inst swapMaster [$db findMaster [flavour_of $master $flavour]]
        }
        lappend data_slacks [list $group_flavour $register_flavour $inverter_flavour] [lane_window_slacks $clock $scenes]
      }
    }
  }
  foreach inst $data master $start_data {
    $inst swapMaster [$db findMaster $master]
  }

  # CHAIN
  set chain_arrivals {}
  foreach cells $candidates {
    foreach inst $chain cell $cells {
      $inst swapMaster [$db findMaster $cell]
    }
    set arrivals {}
    foreach scene $scenes {
      lappend arrivals $scene [forwarded_arrival $port $clock $scene]
    }
    lappend chain_arrivals $cells $arrivals
  }

  set best ""
  foreach {flavours_choice slacks} $data_slacks {
    foreach {cells arrivals} $chain_arrivals {
      set least ""
      foreach scene $scenes {
        lassign [dict get $slacks $scene] setup hold
        lassign [dict get $arrivals $scene] early late
        lassign [dict get $base_arrivals $scene] base_early base_late
        foreach slack [list [expr {$setup + $early - $base_early + $bias}] [expr {$hold - $late + $base_late - $bias}]] {
          if {$least eq "" || $slack < $least} {
            set least $slack
          }
        }
      }
      if {$best eq "" || $least > [lindex $best 0]} {
        set best [list $least $flavours_choice $cells]
      }
    }
  }

  lassign $best least flavours_choice cells
  lassign $flavours_choice group_flavour register_flavour inverter_flavour
  foreach inst $data master $start_data {
    set flavour [expr {[string match BUF* $master] ? $group_flavour : [string match INV* $master] ? $inverter_flavour : $register_flavour}]
    $inst swapMaster [$db findMaster [flavour_of $master $flavour]]
  }
  foreach inst $chain cell $cells {
    $inst swapMaster [$db findMaster $cell]
  }
  foreach inst [concat $chain $data] {
    $inst setDoNotTouch 1
  }
  return [list $least $flavours_choice $cells $start_chain]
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
