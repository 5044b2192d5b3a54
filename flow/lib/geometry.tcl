proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc pin_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_block {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Pins of one edge, in the order given, from a start point at a fixed step.
# West and east pins run from north to south, north and south pins from west to east.
proc place_edge_pins {edge names start step layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list [microns [$die xMin]] $position] }
      east  { set location [list [microns [$die xMax]] $position] }
      north { set location [list $position [microns [$die yMax]]] }
      south { set location [list $position [microns [$die yMin]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    if {$edge eq "west" || $edge eq "east"} {
      set position [expr {$position - $step}]
    } else {
      set position [expr {$position + $step}]
    }
  }
}

proc bus_bits {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
