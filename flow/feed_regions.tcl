# FEED REGISTER REGIONS
# The upper tiles are mirrored, so their feed and configuration pins face the die's north edge,
# some 350 um from the top's region. The registers that drive those pins are fenced in the
# channel between the tile rows, under the pins, so that the wire splits about evenly before and
# after them and both halves can run straight on M7 over the tiles.
set block [ord::get_db_block]

proc driving_flop {net} {
  set seen {}
  while {$net ne "NULL" && $net ni $seen} {
    lappend seen $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set lower_left [[$block findInst u_tile_0] getBBox]
set upper_left [[$block findInst u_tile_2] getBBox]
set channel_bottom [expr {[$lower_left yMax] + [dbu $partition_halo]}]
set channel_top [expr {[$upper_left yMin] - [dbu $partition_halo]}]

foreach tile {u_tile_2 u_tile_3} {
  set flops {}
  set pin_left ""
  foreach iterm [[$block findInst $tile] getITerms] {
    if {![regexp {^(feed_|cfg_)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    if {$pin_left eq ""} {
      set pin_left [$box xMin]
      set pin_right [$box xMax]
    }
    set pin_left [expr {min($pin_left, [$box xMin])}]
    set pin_right [expr {max($pin_right, [$box xMax])}]
    set flop [driving_flop [$iterm getNet]]
    if {$flop ne "" && $flop ni $flops} {
      lappend flops $flop
    }
  }
  if {[llength $flops] == 0} {
    continue
  }
  set region [odb::dbRegion_create $block feed_$tile]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $pin_left $channel_bottom $pin_right $channel_top
  set group [odb::dbGroup_create $region feed_$tile]
  foreach flop $flops {
    $group addInst $flop
  }
  puts [format "feed regions: %d registers of %s fenced in x %.1f to %.1f um, y %.1f to %.1f um" [llength $flops] $tile \
    [microns $pin_left] [microns $pin_right] [microns $channel_bottom] [microns $channel_top]]
}

