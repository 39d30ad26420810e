# SCAN WIRES BETWEEN PORTS AND TILES
# scan_in and scan_out are timed in func, and the top's wire between a port on the south edge and a
# tile's scan pin at the central channel is the longest of the design. Each gets two strong
# buffers: in the channel under the lower tiles, and in the central channel beside the tile pin.
# Between them the wire crosses a lower tile, where only M7 is free. The buffers and their nets
# are kept from repair, which would otherwise rebuild them from weak cells. None stands beside
# the ports, where the strip along the south edge is needed by the ingest.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $scan_wire_buffer]
set merger_box [[$block findInst u_merger] getBBox]
set lower_box [[$block findInst u_tile_0] getBBox]
set upper_box [[$block findInst u_tile_2] getBBox]
set under_tiles_y [expr {([$merger_box yMax] + [$lower_box yMin]) / 2}]
set central_y [expr {([$lower_box yMax] + [$upper_box yMin]) / 2}]

proc tile_scan_pin {net} {
  set ports [$net getBTerms]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [string match u_tile_* [[$iterm getInst] getName]]} {
      lappend pins $iterm
    }
  }
  if {[llength $ports] != 1 || [llength $pins] != 1 || [llength [$net getITerms]] != 1} {
    return ""
  }
  return [list [lindex $ports 0] [lindex $pins 0]]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers from the driving end to the loaded end of the wire, at the points given
proc buffer_wire {net driver_term load_term points} {
  global block buffer_master scan_wire_nets scan_wire_buffers
  # No brackets in the names: sign-off's power run found no buffer named scan_in[N]_wire_K in its SPEF
  set name [regsub -all {\[(\d+)\]} [$net getName] {_\1}]
  $load_term disconnect
  set upstream $net
  set index 0
  foreach point $points {
    set buffer [odb::dbInst_create $block $buffer_master "${name}_wire_$index"]
    set downstream [odb::dbNet_create $block "${name}_wire_$index"]
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $downstream
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    $buffer setLocation [expr {[lindex $point 0] - $width / 2}] [expr {[lindex $point 1] - $height / 2}]
    $buffer setPlacementStatus PLACED
    lappend scan_wire_buffers [$buffer getName]
    lappend scan_wire_nets [$upstream getName]
    set upstream $downstream
    incr index
  }
  $load_term connect $upstream
  lappend scan_wire_nets [$upstream getName]
}

set scan_wire_nets {}
set scan_wire_buffers {}
set wires 0
foreach port_name [concat [port_bits scan_in] [port_bits scan_out]] {
  set net [[$block findBTerm $port_name] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set ends [tile_scan_pin $net]
  if {$ends eq ""} {
    continue
  }
  lassign $ends port pin
  lassign [box_centre [$pin getBBox]] pin_x pin_y
  set points [list [list $pin_x $under_tiles_y] [list $pin_x $central_y]]
  if {[string match scan_in* $port_name]} {
    buffer_wire $net $port $pin $points
  } else {
    buffer_wire $net $pin $port [lreverse $points]
  }
  incr wires
}
set_dont_touch [get_cells $scan_wire_buffers]
set_dont_touch [get_nets $scan_wire_nets]
puts "scan wires: $wires tile scan wires with [llength $scan_wire_buffers] buffers ($scan_wire_buffer)"
