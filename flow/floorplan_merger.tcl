# PIN PLAN
# The merger lies in the bottom row under the lower tiles, against the die's east edge. Cluster
# records come down the central channel to the middle of its north edge: west of the middle
# u_tile_0 and then u_tile_2, east of it u_tile_3 and then u_tile_1, each tile's bits in the order
# in which its wires leave the centre. Table requests and both output streams cross the west edge
# to the top's own logic, clk faces the root on the die's south edge, and the scan ports face the
# east end of that edge.
set tiles [llength [port_bits cluster_valid]]
proc cluster_group {tile} {
  set group {}
  foreach field {valid done index et eta phi event flags sweeps} {
    set bits [port_bits cluster_$field]
    if {$field in {event sweeps}} {
      if {$tile == 0} {
        lappend group {*}$bits
      }
      continue
    }
    set width [expr {[llength $bits] / $::tiles}]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend group "cluster_${field}\[[expr {$width * $tile + $bit}]\]"
    }
  }
  return $group
}
set west_cluster [concat [lreverse [cluster_group 0]] [blanks 2] [cluster_group 2]]
set east_cluster [concat [lreverse [cluster_group 3]] [blanks 2] [cluster_group 1]]

set west_slots rst_n
lappend west_slots {*}[ports_of {out_valid out_last out_data}] {*}[blanks 4]
lappend west_slots {*}[ports_of {rb_valid rb_data}] {*}[blanks 4]
lappend west_slots {*}[ports_of {cfg_event_valid cfg_event cfg_req_valid cfg_req_write cfg_req_table cfg_req_address cfg_req_data}]

set scan_slots [concat scan_en [interleave [port_bits scan_in] [port_bits scan_out]]]

set horizontal_pin_layer M4
set vertical_pin_layer M5
set vertical_pitch [microns [[[ord::get_db_tech] findLayer $vertical_pin_layer] getPitch]]
set horizontal_pitch [microns [[[ord::get_db_tech] findLayer $horizontal_pin_layer] getPitch]]

# DIE SIZE
# The core is as tall as the table SRAM needs, and as the west pins need, and no wider than the
# lower tiles and the channel between them; otherwise it spans them at the target utilization.
# Without a tile floorplan it is square.
set macros [block_instances]
set macro_area 0.0
set macro_height 0.0
set macro_width 0.0
foreach macro $macros {
  set macro_area [expr {$macro_area + [master_area [$macro getMaster]]}]
  set macro_height [expr {max($macro_height, [microns [[$macro getMaster] getHeight]])}]
  set macro_width [expr {max($macro_width, [microns [[$macro getMaster] getWidth]])}]
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization($level)}]
set north_length [expr {([llength $west_cluster] + [llength $east_cluster]) * $pin_min_tracks * $vertical_pitch + 2 * $corner_keepout}]
set west_length [expr {[llength $west_slots] * $pin_min_tracks * $horizontal_pitch + 2 * $corner_keepout}]
set span_width [expr {sqrt($core_area)}]
set tile_width 0.0
if {[file exists $::env(TILE_DEF)]} {
  set tile_def [open $::env(TILE_DEF)]
  while {[gets $tile_def line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> def_units
    if {[regexp {^DIEAREA \( ([0-9]+) [0-9]+ \) \( ([0-9]+) [0-9]+ \)} $line -> tile_left tile_right]} {
      break
    }
  }
  close $tile_def
  set tile_width [expr {double($tile_right - $tile_left) / $def_units}]
  set span_width [expr {2 * $tile_width + $channel_width - 2 * $core_margin}]
}
set core_height [expr {max($core_area / $span_width, $macro_height + 4 * $macro_halo_y, $west_length - 2 * $core_margin)}]
set core_height [snap_up $core_height $row_height]
set core_width [expr {max($core_area / $core_height, $north_length - 2 * $core_margin)}]
set core_width [snap_up $core_width $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
lassign [frozen_die $die_width $die_height [expr {$cell_area + $macro_area}]] die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "merger: core %.2f x %.2f um, SRAM %.1f um tall, span under the tiles %.1f um" $core_width $core_height \
  $macro_height [expr {$span_width + 2 * $core_margin}]]

# The centre of the tile block, in the merger's frame, since its east edge lines up with u_tile_1's
set centre_x [expr {$tile_width > 0 ? $die_width - $tile_width - $channel_width / 2 : $die_width / 2}]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# CALIBRATION SRAM
# On the east edge, which has no pins, unmirrored so that its pins face west into the logic.
foreach macro $macros {
  set width [microns [[$macro getMaster] getWidth]]
  set height [microns [[$macro getMaster] getHeight]]
  set x [snap_down [expr {$die_width - $core_margin - $width}] $site_width]
  set y [snap_down [expr {$core_margin + ($core_height - $height) / 2}] $row_height]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation R0
  $macro setPlacementStatus FIRM
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# PINS
set cluster_room [expr {[llength $west_cluster] * $pin_min_tracks * $vertical_pitch}]
set west_end [expr {$centre_x - $vertical_pitch}]
set east_start [expr {$centre_x + $vertical_pitch}]
place_pin_run $west_cluster north $vertical_pin_layer [expr {max($corner_keepout, $west_end - $cluster_room)}] $west_end
place_pin_run $east_cluster north $vertical_pin_layer $east_start [expr {min($die_width - $corner_keepout, $east_start + $cluster_room)}]
place_pin_run $west_slots west $horizontal_pin_layer $corner_keepout [expr {$die_height - $corner_keepout}]
set clock_room [expr {(2 * $clock_pin_gap + 1) * $pin_min_tracks * $vertical_pitch}]
place_pin_run clk south $vertical_pin_layer [expr {$centre_x - $clock_room / 2}] [expr {$centre_x + $clock_room / 2}]
set sram_left [expr {$die_width - $core_margin - $macro_width - $macro_halo_x}]
set scan_room [expr {[llength $scan_slots] * $pin_min_tracks * $vertical_pitch}]
place_pin_run $scan_slots south $vertical_pin_layer [expr {$sram_left - $scan_room}] $sram_left
