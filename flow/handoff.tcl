set build_dir $::env(BUILD_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $handoff_dir

source [file join [file dirname [file normalize [info script]]] lib hooks.tcl]
source [layout_hook wire_shapes]

read_db [expr {[info exists ::env(HANDOFF_ODB)] ? $::env(HANDOFF_ODB) : "$build_dir/eco/txgb_eco.odb"}]
set block [ord::get_db_block]

# NETLISTS
# Taps, end caps, fill and decap are the cells of the spacer and well-tap classes. The
# netlist that keeps them also carries the supply connections, since they have no others.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $handoff_dir/txgb.v
write_verilog -include_pwr_gnd $handoff_dir/txgb_physical.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $handoff_dir/txgb_$corner.spef
}

# ABSTRACT
# M1 to M7 are closed over the whole block, so that the top routes no signal
# through its wiring, except for one notch at each signal pin on the pin's own
# layer. The notch runs from the die edge to the pin's inner end and, along the
# edge, beyond the pin on either side by the layer's spacing to a wide shape,
# since the router spaces its wires from an obstruction as from wide metal.
# The top so reaches the pin from outside on that layer, as a macro's abstract
# leaves its pins free. M8 and M9 keep the shapes of the grid, and the top's
# grid meets the M9 supply pins. The layout tool's writer closes a busy layer
# whole, pins included, so its M1 to M7 obstructions are replaced in the
# written file.
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set notches [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set clearance [[$box getTechLayer] getSpacing [$die dy]]
      if {[$box xMin] == [$die xMin]} {
        set notch [list [$die xMin] [expr {[$box yMin] - $clearance}] [$box xMax] [expr {[$box yMax] + $clearance}]]
      } elseif {[$box xMax] == [$die xMax]} {
        set notch [list [$box xMin] [expr {[$box yMin] - $clearance}] [$die xMax] [expr {[$box yMax] + $clearance}]]
      } elseif {[$box yMin] == [$die yMin]} {
        set notch [list [expr {[$box xMin] - $clearance}] [$die yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
      } elseif {[$box yMax] == [$die yMax]} {
        set notch [list [expr {[$box xMin] - $clearance}] [$box yMin] [expr {[$box xMax] + $clearance}] [$die yMax]]
      } else {
        error "pin [$bterm getName] is not on the die edge"
      }
      dict lappend notches $layer [concat [$bterm getName] $notch]
    }
  }
}

# A notch must hold no metal of another net within the layer's spacing, or the
# top could route beside the block's own wiring without seeing it.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set edge_band [expr {[[$tech findLayer M4] getPitch] * 10}]
set inner [list [expr {[$die xMin] + $edge_band}] [expr {[$die yMin] + $edge_band}] \
  [expr {[$die xMax] - $edge_band}] [expr {[$die yMax] - $edge_band}]]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set boxes [lmap box [wire_boxes $wire] {lreplace $box 0 0 [[lindex $box 0] getName]}]
  foreach box $boxes {
    set layer [lindex $box 0]
    if {![dict exists $notches $layer]} {
      continue
    }
    lassign [lrange $box 1 end] x0 y0 x1 y1
    if {$x0 > [lindex $inner 0] && $y0 > [lindex $inner 1] && $x1 < [lindex $inner 2] && $y1 < [lindex $inner 3]} {
      continue
    }
    set spacing [[$tech findLayer $layer] getSpacing]
    set grown [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    foreach notch [dict get $notches $layer] {
      if {[lindex $notch 0] ne [$net getName] && [overlaps $grown [lrange $notch 1 end]]} {
        error "the notch of pin [lindex $notch 0] on $layer meets net [$net getName]"
      }
    }
  }
}

# Each layer is closed by the die less its notches: rectangles between the
# notches of each edge strip, and the die inside the strips.
set closed [dict create]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set layer_notches [expr {[dict exists $notches $layer] ? [dict get $notches $layer] : {}}]
  set depth [dict create west 0 east 0 south 0 north 0]
  foreach notch $layer_notches {
    lassign [lrange $notch 1 end] x0 y0 x1 y1
    if {$x0 == [$die xMin] && $x1 < [$die xMax]} {
      dict set depth west [expr {max([dict get $depth west], $x1 - $x0)}]
    } elseif {$x1 == [$die xMax]} {
      dict set depth east [expr {max([dict get $depth east], $x1 - $x0)}]
    } elseif {$y0 == [$die yMin]} {
      dict set depth south [expr {max([dict get $depth south], $y1 - $y0)}]
    } else {
      dict set depth north [expr {max([dict get $depth north], $y1 - $y0)}]
    }
  }
  set x0 [expr {[$die xMin] + [dict get $depth west]}]
  set x1 [expr {[$die xMax] - [dict get $depth east]}]
  set y0 [expr {[$die yMin] + [dict get $depth south]}]
  set y1 [expr {[$die yMax] - [dict get $depth north]}]
  dict lappend closed $layer [list $x0 $y0 $x1 $y1]
  foreach edge {west east south north} {
    if {[dict get $depth $edge] == 0} {
      continue
    }
    switch $edge {
      west  { set strip [list [$die xMin] [$die yMin] $x0 [$die yMax]] }
      east  { set strip [list $x1 [$die yMin] [$die xMax] [$die yMax]] }
      south { set strip [list $x0 [$die yMin] $x1 $y0] }
      north { set strip [list $x0 $y1 $x1 [$die yMax]] }
    }
    set along [expr {$edge in {west east} ? 1 : 0}]
    set cuts {}
    foreach notch $layer_notches {
      if {[overlaps [lrange $notch 1 end] $strip]} {
        lappend cuts [list [lindex $notch [expr {1 + $along}]] [lindex $notch [expr {3 + $along}]]]
      }
    }
    set start [lindex $strip $along]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut low high
      if {$low > $start} {
        if {$along} {
          dict lappend closed $layer [list [lindex $strip 0] $start [lindex $strip 2] $low]
        } else {
          dict lappend closed $layer [list $start [lindex $strip 1] $low [lindex $strip 3]]
        }
      }
      set start [expr {max($start, $high)}]
    }
    set end [lindex $strip [expr {2 + $along}]]
    if {$end > $start} {
      if {$along} {
        dict lappend closed $layer [list [lindex $strip 0] $start [lindex $strip 2] $end]
      } else {
        dict lappend closed $layer [list $start [lindex $strip 1] $end [lindex $strip 3]]
      }
    }
  }
}
# M9 holds the supply pins and nothing else, and the writer's obstruction there
# would cover them. It is left out, after a check that every M9 shape of the
# grid lies inside a pin.
set m9 [$tech findLayer M9]
set m9_pins {}
set m9_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m9} {
        lappend m9_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} {
        continue
      }
      incr m9_shapes
      set inside 0
      foreach pin $m9_pins {
        lassign $pin px0 py0 px1 py1
        if {[$sbox xMin] >= $px0 && [$sbox yMin] >= $py0 && [$sbox xMax] <= $px1 && [$sbox yMax] <= $py1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        error "M9 shape of [$net getName] at [$sbox xMin] [$sbox yMin] lies outside the supply pins"
      }
    }
  }
}
if {$m9_shapes == 0 || [llength $m9_pins] == 0} {
  error "no M9 grid shapes or M9 pins to check"
}
set dropped {M9}

write_abstract_lef $handoff_dir/txgb.lef

set channel [open $handoff_dir/txgb.lef]
set lines [split [read -nonewline $channel] \n]
close $channel
set written {}
set obstructions 0
set skip 0
foreach line $lines {
  if {$line eq "  END"} {
    set obstructions 0
  }
  if {$obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set skip [expr {[dict exists $closed $layer] || $layer in $dropped}]
  } elseif {![regexp {^\s+RECT } $line]} {
    set skip 0
  }
  if {!$skip} {
    lappend written $line
  }
  if {$line eq "  OBS"} {
    set obstructions 1
    foreach layer [dict keys $closed] {
      lappend written "    LAYER $layer ;"
      foreach box [dict get $closed $layer] {
        lappend written "     RECT  [join [lmap value $box {format %g [expr {$value / double([$block getDbUnitsPerMicron])}]}] { }] ;"
      }
    }
  }
}
set channel [open $handoff_dir/txgb.lef w]
puts $channel [join $written \n]
close $channel
