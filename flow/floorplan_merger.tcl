# PIN PLAN
# The merger sits east of the top's region with u_tile_1 above it: cluster records come down
# from the tiles at its north-west corner, table requests and both output streams cross its
# west edge, and the scan ports face the east end of the top's south edge.
set north_slots {}
set tiles [llength [port_bits cluster_valid]]
for {set tile 0} {$tile < $tiles} {incr tile} {
  foreach field {valid done index et eta phi flags} {
    set width [expr {[llength [port_bits cluster_$field]] / $tiles}]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend north_slots "cluster_${field}\[[expr {$width * $tile + $bit}]\]"
    }
  }
  lappend north_slots {*}[blanks 2]
}
lappend north_slots {*}[ports_of {cluster_event cluster_sweeps}]

set west_slots [concat [blanks $clock_pin_gap] clk [blanks $clock_pin_gap] rst_n]
lappend west_slots {*}[ports_of {out_valid out_last out_data}] {*}[blanks 4]
lappend west_slots {*}[ports_of {rb_valid rb_data}] {*}[blanks 4]
lappend west_slots {*}[ports_of {cfg_event_valid cfg_event cfg_req_valid cfg_req_write cfg_req_table cfg_req_address cfg_req_data}]

set south_slots [concat scan_en [interleave [port_bits scan_in] [port_bits scan_out]]]

set horizontal_pin_layer M4
set vertical_pin_layer M5
set vertical_pitch [microns [[[ord::get_db_tech] findLayer $vertical_pin_layer] getPitch]]
set horizontal_pitch [microns [[[ord::get_db_tech] findLayer $horizontal_pin_layer] getPitch]]

# DIE SIZE
# As wide as a tile, since the merger lies under u_tile_1 (square while no tile floorplan
# exists), at least as tall as the table SRAM and as the west pins need; the cluster pins take
# the west half of the north edge.
set macros [block_instances]
set macro_area 0.0
set macro_height 0.0
foreach macro $macros {
  set macro_area [expr {$macro_area + [master_area [$macro getMaster]]}]
  set macro_height [expr {max($macro_height, [microns [[$macro getMaster] getHeight]])}]
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization($level)}]
set north_length [expr {2 * ([llength $north_slots] * $pin_min_tracks * $vertical_pitch + $corner_keepout)}]
set west_length [expr {[llength $west_slots] * $pin_min_tracks * $horizontal_pitch + 2 * $corner_keepout}]
set core_height [expr {sqrt($core_area)}]
if {[file exists $::env(TILE_DEF)]} {
  set tile_def [open $::env(TILE_DEF)]
  while {[gets $tile_def line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> def_units
    if {[regexp {^DIEAREA \( ([0-9]+) [0-9]+ \) \( ([0-9]+) [0-9]+ \)} $line -> tile_left tile_right]} {
      break
    }
  }
  close $tile_def
  set core_height [expr {$core_area / (double($tile_right - $tile_left) / $def_units - 2 * $core_margin)}]
}
set core_height [expr {max($core_height, $macro_height + 4 * $macro_halo_y, $west_length - 2 * $core_margin)}]
set core_height [snap_up $core_height $row_height]
set core_width [expr {max($core_area / $core_height, $north_length - 2 * $core_margin)}]
set core_width [snap_up $core_width $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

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
place_pin_run $north_slots north $vertical_pin_layer $corner_keepout [expr {$die_width / 2}]
place_pin_run $west_slots west $horizontal_pin_layer $corner_keepout [expr {$die_height - $corner_keepout}]
place_pin_run $south_slots south $vertical_pin_layer [expr {$die_width / 2}] [expr {$die_width - $corner_keepout}]
