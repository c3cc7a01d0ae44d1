# Held nets for an ECO route on a routed layout
# The router moves wires of unchanged nets to make way for the changed ones. So, while those are
# routed, every other signal net is held: its wire is set aside and its shapes stand in as special
# wires, which the router leaves where they are.
proc hold_net {net} {
  set wire [$net getWire]
  set shapes [odb::dbSWire_create $net ROUTED]
  set item [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $item begin $wire
  while {[$item next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $shapes $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $shapes [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  return $wire
}

proc release_net {net wire} {
  foreach shapes [$net getSWires] { odb::dbSWire_destroy $shapes }
  $net clearSpecial
  $wire attach $net
}
