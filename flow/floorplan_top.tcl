# PARTITIONS
set block [ord::get_db_block]
foreach name {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_merger} {
  if {[$block findInst $name] eq "NULL"} {
    error "the top has no partition instance $name"
  }
}
set tile_master [[$block findInst u_tile_0] getMaster]
set merger_master [[$block findInst u_merger] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set merger_width [microns [$merger_master getWidth]]
set merger_height [microns [$merger_master getHeight]]

# DIE SIZE
# Tiles in a 2 x 2 block with one channel between columns and rows, and a bottom row under them
# that holds the merger against the east edge and the top's own logic west of it, above a strip
# along the south edge for the wires and registers next to the pins. Every tile pin faces the
# central channel, so the upper tiles need no strip at the die's north edge.
set south_strip [expr {$channel_width / 2}]
set die_width [expr {2 * $core_margin + 2 * $tile_width + $channel_width}]
set own_area [expr {$cell_area / $target_utilization($level)}]
set own_width [expr {$die_width - 2 * $core_margin - $merger_width - 2 * $partition_halo}]
set row_height_needed [expr {$own_width > 0 ? $own_area / $own_width : $merger_height}]
set bottom_height [expr {$south_strip + max($merger_height, $row_height_needed)}]
set bottom_height [snap_up $bottom_height $row_height]
set die_height [expr {2 * $core_margin + $bottom_height + 2 * $channel_width + 2 * $tile_height}]
set die_height [snap_up $die_height $row_height]
puts [format "top: die %.2f x %.2f um, bottom row %.2f um, own region %.2f um wide, own cells %.0f um2" \
  $die_width $die_height $bottom_height $own_width $cell_area]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITION PLACEMENT
# Orientations follow the tiles' local coordinates: u_tile_1 mirrors in eta, u_tile_2 in phi.
set west_x $core_margin
set east_x [expr {$core_margin + $tile_width + $channel_width}]
set merger_y [expr {$core_margin + $bottom_height - $merger_height}]
set lower_y [expr {$core_margin + $bottom_height + $channel_width}]
set upper_y [expr {$lower_y + $tile_height + $channel_width}]
place_macro -macro_name u_tile_0 -location [list $west_x $lower_y] -orientation R0
place_macro -macro_name u_tile_1 -location [list $east_x $lower_y] -orientation MY
place_macro -macro_name u_tile_2 -location [list $west_x $upper_y] -orientation MX
place_macro -macro_name u_tile_3 -location [list $east_x $upper_y] -orientation R180
place_macro -macro_name u_merger -orientation R0 \
  -location [list [expr {$die_width - $core_margin - $merger_width}] $merger_y]
foreach partition [block_instances] {
  $partition setPlacementStatus FIRM
  set box [$partition getBBox]
  puts [format "top: %s %s at %.3f %.3f" [$partition getName] [$partition getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# SCAN PORTS BY PARTITION
# The top wires each partition's chains to ports of its own; they are found by tracing the nets.
foreach port [port_bits scan_in] {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      regexp {\[([0-9]+)\]} [[$iterm getMTerm] getName] -> chain
      dict set scan_inputs([[$iterm getInst] getName]) $chain $port
    }
  }
}
foreach port [port_bits scan_out] {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      regexp {\[([0-9]+)\]} [[$iterm getMTerm] getName] -> chain
      dict set scan_outputs([[$iterm getInst] getName]) $chain $port
    }
  }
}
proc scan_slots {partition} {
  global scan_inputs scan_outputs
  set slots {}
  foreach chain [lsort -integer [dict keys $scan_inputs($partition)]] {
    lappend slots [dict get $scan_inputs($partition) $chain] [dict get $scan_outputs($partition) $chain]
  }
  return $slots
}
set partition_ports {}
foreach partition [array names scan_inputs] {
  lappend partition_ports {*}[scan_slots $partition]
}
set own_scan {}
foreach port [port_bits scan_in] {
  regexp {\[([0-9]+)\]} $port -> index
  if {$port ni $partition_ports} {
    lappend own_scan $port "scan_out\[$index\]"
  }
}

# PIN PLAN
# Every pin is on the south edge, which abuts the link layer, in its lane order from west to
# east. Scan ports take both ends, each partition's chains at the end nearer to it.
set west_scan [concat [scan_slots u_tile_2] [scan_slots u_tile_0] $own_scan scan_en]
set east_scan [concat [scan_slots u_merger] [scan_slots u_tile_1] [scan_slots u_tile_3]]
set lanes [ports_of {tower_data tower_valid tower_sof}]
lappend lanes {*}[blanks 4] {*}[ports_of {sc_data sc_valid sc_last sc_readback}]
lappend lanes {*}[blanks 4] {*}[ports_of {sb_ready sb_framing_error sb_packet_error sb_seed_overflow \
  sb_sc_overflow sb_sweep_limit rst_n}]

set pin_layer M5
set pitch [microns [[[ord::get_db_tech] findLayer $pin_layer] getPitch]]
set middle [expr {$die_width / 2}]
set west_end [expr {$corner_keepout + [llength $west_scan] * $pin_min_tracks * $pitch}]
set east_start [expr {$die_width - $corner_keepout - [llength $east_scan] * $pin_min_tracks * $pitch}]
set clock_room [expr {$clock_pin_gap * $pin_min_tracks * $pitch}]
place_pin_run $west_scan south $pin_layer $corner_keepout $west_end
place_pin_run $lanes south $pin_layer [expr {$west_end + $clock_room}] [expr {$middle - $clock_room}]
place_pin_run clk south $pin_layer [expr {$middle - $pitch}] [expr {$middle + $pitch}]
place_pin_run $east_scan south $pin_layer $east_start [expr {$die_width - $corner_keepout}]
