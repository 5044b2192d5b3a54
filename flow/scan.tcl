set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

if {$scan_step eq "swap"} {

  # FLOP SWAP
  # A scan flop has more pins than its plain twin, so each flop is rebuilt
  # under the same name with its clock, data and output nets, and its scan
  # enable on the port. Scan inputs stay open until the chains are stitched.
  set scan_enable [port_net $scan_enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> base flavour] || ![dict exists $scan_flops $base]} {
      continue
    }
    set scan_master [$db findMaster "[dict get $scan_flops $base]_ASAP7_75t_$flavour"]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "Scan flops swapped: $swapped"

} elseif {$scan_step eq "stitch"} {

  # CLOCK DOMAINS
  set register_clocks [dict create]
  foreach clock [all_clocks] {
    foreach register [all_registers -clock $clock -edge_triggered] {
      dict lappend register_clocks [[sta::sta_to_db_inst $register] getName] [get_name $clock]
    }
  }

  set scan_insts [dict create]
  foreach clock [dict keys $scan_domains] {
    dict set scan_insts $clock {}
  }
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $register_clocks $name]} {
      error "scan flop $name has no clock"
    }
    set clocks [lsort -unique [dict get $register_clocks $name]]
    if {[llength $clocks] != 1 || ![dict exists $scan_domains $clocks]} {
      error "scan flop $name is clocked by {$clocks}, not by one scan domain"
    }
    dict lappend scan_insts $clocks $inst
  }

  # CROSSING CAPTURES
  # A flop whose data cone starts at a register or macro of another clock is the
  # first stage of a synchronizer or a handshake capture. No chain ends on one.
  proc cone_sources {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set sources {}
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $::register_clocks [$inst getName]]} {
        lappend sources $inst
      } elseif {$depth > 0} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend sources {*}[cone_sources $input [expr {$depth - 1}]]
          }
        }
      }
    }
    return $sources
  }

  proc captures_crossing {inst clock} {
    foreach source [cone_sources [$inst findITerm D] 4] {
      if {$clock ni [dict get $::register_clocks [$source getName]]} {
        return 1
      }
    }
    return 0
  }

  # CHAIN ORDER
  # Each domain is cut into strips of equal flop count from west to east, and
  # each strip is walked in columns, up the first and down the next.
  set column_width 10.0
  set chains {}
  set chain_index 0
  set flop_gate [dict create]
  dict for {gate flops} [logic_gate_groups] {
    foreach flop $flops {
      dict set flop_gate $flop $gate
    }
  }
  foreach {clock count} $scan_domains {
    set flops {}
    foreach inst [dict get $scan_insts $clock] {
      lappend flops [list $inst {*}[centre_of $inst]]
    }
    set flops [lsort -real -index 1 $flops]
    set total [llength $flops]
    if {$total == 0} {
      error "no scan flops on $clock"
    }
    set first 0
    for {set part 0} {$part < $count} {incr part} {
      set length [expr {$total / $count + ($part < $total % $count)}]
      if {$length > $scan_chain_limit} {
        error "chain $chain_index on $clock needs $length flops, over the limit of $scan_chain_limit"
      }
      set strip [lrange $flops $first [expr {$first + $length - 1}]]
      incr first $length

      set west [lindex $strip 0 1]
      set ordered {}
      foreach flop $strip {
        lassign $flop inst x y
        set column [expr {int(($x - $west) / $column_width)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend ordered [list $inst $column $key]
      }
      set ordered [lsort -integer -index 1 [lsort -real -index 2 $ordered]]
      set order {}
      foreach entry $ordered {
        lappend order [lindex $entry 0]
      }

      # Where the level asks for it, the flops behind one gate follow each
      # other from the place of the first of them in the walk, so that a scan
      # path crosses from one gated branch to another only between groups.
      if {$scan_order_by_gate} {
        set members [dict create]
        foreach inst $order {
          if {[dict exists $flop_gate $inst]} {
            dict lappend members [dict get $flop_gate $inst] $inst
          }
        }
        set grouped {}
        foreach inst $order {
          if {![dict exists $flop_gate $inst]} {
            lappend grouped $inst
          } elseif {[dict exists $members [dict get $flop_gate $inst]]} {
            lappend grouped {*}[dict get $members [dict get $flop_gate $inst]]
            dict unset members [dict get $flop_gate $inst]
          }
        }
        set order $grouped
      }

      set last [expr {[llength $order] - 1}]
      set end $last
      while {$end >= 0 && [captures_crossing [lindex $order $end] $clock]} {
        incr end -1
      }
      if {$end < 0} {
        error "chain $chain_index on $clock has only crossing captures"
      }
      if {$end != $last} {
        set keeper [lindex $order $end]
        set order [concat [lreplace $order $end $end] [list $keeper]]
      }

      lappend chains [list $chain_index $clock $order]
      incr chain_index
    }
  }

  # A scan path between flops behind different gates, or between a gated and
  # an ungated flop, crosses branches of the tree and may need hold cells.
  set scan_gate_changes 0
  foreach chain $chains {
    set previous_gate ""
    foreach inst [lindex $chain 2] {
      set gate [expr {[dict exists $flop_gate $inst] ? [dict get $flop_gate $inst] : ""}]
      if {$inst ne [lindex $chain 2 0] && $gate ne $previous_gate} {
        incr scan_gate_changes
      }
      set previous_gate $gate
    }
  }
  puts "Scan paths between gated branches: $scan_gate_changes"

  # STITCHING
  # SDFH has only QN, so every stage inverts the shifted bit. A chain of odd
  # length ends on an inverter, so that scan_out repeats scan_in after as many
  # shifts as the chain has flops.
  foreach chain $chains {
    lassign $chain index clock order
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    set out_net [port_net "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[[$driver getMaster] getType] eq "CORE" && [llength [$driver getITerms]] <= 4} {
          set inputs {}
          foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
              lappend inputs [$pin getNet]
            }
          }
          odb::dbInst_destroy $driver
          foreach net $inputs {
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
              set tie [[lindex [$net getITerms] 0] getInst]
              odb::dbNet_destroy $net
              if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
              }
            }
          }
        }
      }
    }
    set out_cell [expr {[llength $order] % 2 ? $scan_out_inverter : $scan_out_buffer}]
    set out_inst [odb::dbInst_create $block [$db findMaster $out_cell] "scan_out_driver_$index"]
    [$out_inst findITerm A] connect $previous
    [$out_inst findITerm Y] connect $out_net
    lassign [centre_of [lindex $order end]] x y
    $out_inst setLocation [to_dbu $x] [to_dbu $y]
    $out_inst setPlacementStatus PLACED
  }

  # SCAN ENABLE TREE
  # The enable fans out to every scan flop through buffers grouped by place, at
  # most scan_enable_fanout loads on a leaf and scan_enable_trunk_fanout above,
  # up to one root, so that the port drives a single buffer and no trunk net
  # spans the die. The tree is kept out of the placer's and repair's hands,
  # since neither may rebuild it.
  proc split_by_place {loads limit} {
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    if {$groups <= 1} {
      return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $loads]
    set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
      [split_by_place [lrange $sorted $cut end] $limit]]
  }

  set enable_net [port_net $scan_enable_port]
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[centre_of [$iterm getInst]]]
    }
  }
  set level 0
  set buffers 0
  set tree_cells {}
  set tree_nets {}
  while {[llength $loads] > 1} {
    set next_loads {}
    set group 0
    set fanout [expr {$level ? $scan_enable_trunk_fanout : $scan_enable_fanout}]
    foreach cluster [split_by_place $loads $fanout] {
      set name "scan_enable_${level}_$group"
      set buffer_cell [lindex $scan_enable_buffers [expr {min($level, 1)}]]
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] "${name}_buffer"]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $net
      set sum_x 0.0
      set sum_y 0.0
      foreach load $cluster {
        lassign $load iterm x y
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
      $buffer setLocation [to_dbu $x] [to_dbu $y]
      $buffer setPlacementStatus PLACED
      lappend tree_cells $buffer
      lappend tree_nets $net
      lappend next_loads [list [$buffer findITerm A] $x $y]
      incr group
      incr buffers
    }
    set loads $next_loads
    incr level
  }
  foreach load $loads {
    [lindex $load 0] connect $enable_net
  }
  foreach buffer $tree_cells {
    $buffer setDoNotTouch 1
  }
  foreach net $tree_nets {
    $net setDoNotTouch 1
  }
  puts "Scan enable tree: $buffers buffers on $level levels"

  # CHAIN LIST
  file mkdir [file dirname $scan_chain_file]
  set list_channel [open $scan_chain_file w]
  puts $list_channel [join {chain clock scan_in scan_out length position instance inverted} "\t"]
  foreach chain $chains {
    lassign $chain index clock order
    set position 0
    foreach inst $order {
      puts $list_channel [join [list $index $clock "scan_in\[$index\]" "scan_out\[$index\]" \
        [llength $order] $position [string map {\\ ""} [$inst getName]] [expr {$position % 2}]] "\t"]
      incr position
    }
    puts "Chain $index on $clock: [llength $order] flops"
  }
  close $list_channel
}
