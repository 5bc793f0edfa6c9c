# The wire of a net as a list of shapes {layer-or-via x1 y1 x2 y2}, to compare wiring before and
# after an edit (flow/metal_eco.tcl, flow/metal_eco_splice.tcl)

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  $itr -delete
  $shape -delete
  return $shapes
}
