# WIRE SHAPES
# laypnr wraps the database's wire shape iterator (odb::dbWireShapeItr), which OpenROAD
# does not. Returns every segment and every via box of a routed wire, in the order of the
# wire, as {layer x_min y_min x_max y_max} with the layer as a database object. Via boxes
# without a layer are left out.
proc wire_boxes {wire} {
  if {![info exists ::wire_shape]} {
    set ::wire_shape [odb::dbShape]
    set ::wire_shape_iterator [odb::dbWireShapeItr]
  }
  set shape $::wire_shape
  set iterator $::wire_shape_iterator
  set boxes {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] via_x via_y
      foreach part [$via getBoxes] {
        if {[$part getTechLayer] ne "NULL"} {
          lappend boxes [list [$part getTechLayer] [expr {[$part xMin] + $via_x}] [expr {[$part yMin] + $via_y}] \
            [expr {[$part xMax] + $via_x}] [expr {[$part yMax] + $via_y}]]
        }
      }
    } else {
      lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}
