# HELD NETS
# The router moves a regular net's wires to make way, whatever their wire type or dont_touch. A held net is therefore
# made special, each wire shape and via copied into a special wire on the same layer, which the router takes as fixed
# metal. Note that a special wire loses its net's non-default spacing, so new wires may pass a clock wire at the
# default spacing. Every net of the block is held but the special ones and those named in the dict released. The
# proc returns the counts of held nets and shapes.
proc hold_nets {block released} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set held_nets 0
  set held_shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $released [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_nets
  }
  return [list $held_nets $held_shapes]
}
