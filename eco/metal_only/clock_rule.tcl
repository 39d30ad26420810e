# CLOCK RULE
# A clock net keeps the spacing of its non-default rule. These procs read the rule and the shapes from the database,
# so that the held route and the count take the same figures.
proc clock_rule {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return NULL
  }
  return [$net getNonDefaultRule]
}

# The rule's spacing on a layer in database units, or "" where the rule does not name the layer
proc rule_spacing {rule layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return ""
  }
  return [$layer_rule getSpacing]
}

# The rule's spacing less the layer's own, which the router keeps from any fixed shape
proc extra_spacing {rule layer_name} {
  set spacing [rule_spacing $rule $layer_name]
  if {$spacing eq ""} {
    return 0
  }
  return [expr {max(0, $spacing - [[[ord::get_db_tech] findLayer $layer_name] getSpacing])}]
}

# Every metal shape of a net's wire or special wire on the routing layers from M2 up, vias' enclosures included, as
# {layer x_min y_min x_max y_max}
proc routing_layer {layer} {
  return [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2}]
}

proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [routing_layer $layer]} {
      lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $boxes
}

proc net_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend boxes {*}[via_boxes $via $x $y]
      } elseif {[routing_layer [$shape getTechLayer]]} {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        lappend boxes {*}[via_boxes $via $x $y]
      } elseif {[routing_layer [$box getTechLayer]]} {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}
