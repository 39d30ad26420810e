# PIN PLAN
# The tile is drawn in its local frame (u_tile_0, R0): column 15 faces east, rows 0 and 35 leave
# on the north edge. The north edge faces the central channel in every orientation, so it takes
# every pin that the top wires, and the south edge has none. From west to east: the scan pins,
# which the top's scan ports at the die's ends face, the row exchange, then the feed and the
# cluster pins, whose wires run to the centre of the block, and the corner exchange with clk at
# the north-east corner, which is the centre.
set north_slots [interleave [port_bits scan_in] [port_bits scan_out]]
lappend north_slots scan_en {*}[blanks 4]

set phi_words [expr {[llength [port_bits xchg_phi_data_out]] / 16}]
set phi_columns [expr {$phi_words / 2}]
lappend north_slots {*}[exchange_pairs phi {valid kind change}] {*}[blanks 2]
for {set column 0} {$column < $phi_columns} {incr column} {
  lappend north_slots {*}[exchange_word phi $column] {*}[exchange_word phi [expr {$phi_columns + $column}]]
}

lappend north_slots {*}[blanks 4] rst_n {*}[port_bits tile_index]
lappend north_slots {*}[ports_of {cfg_seed_threshold cfg_neighbour_threshold}]
lappend north_slots {*}[ports_of {feed_valid feed_done feed_event feed_row feed_half feed_data}] {*}[blanks 4]
lappend north_slots {*}[ports_of {cluster_valid cluster_done cluster_index cluster_et cluster_eta cluster_phi \
  cluster_event cluster_flags cluster_sweeps}]

lappend north_slots {*}[blanks 2] {*}[exchange_pairs diag {valid kind change}]
lappend north_slots {*}[exchange_word diag 0] {*}[exchange_word diag 1]
lappend north_slots {*}[blanks $clock_pin_gap] clk {*}[blanks $clock_pin_gap]

set eta_words [expr {[llength [port_bits xchg_eta_data_out]] / 16}]
set east_slots [exchange_pairs eta {valid kind change}]
lappend east_slots {*}[blanks 2]
for {set row 0} {$row < $eta_words} {incr row} {
  lappend east_slots {*}[exchange_word eta $row]
}

set horizontal_pin_layer M4
set vertical_pin_layer M5
set vertical_pitch [microns [[[ord::get_db_tech] findLayer $vertical_pin_layer] getPitch]]
set horizontal_pitch [microns [[[ord::get_db_tech] findLayer $horizontal_pin_layer] getPitch]]

# DIE SIZE
# The four tower-store SRAMs stand in one column on the west edge (local column 0, which has no
# neighbour and no pins). The core is at least as tall as that column and as the east pins need,
# and at least as wide as the north pins need east of the column; otherwise it is square at the
# target utilization.
set macros [block_instances]
set macro_area 0.0
set stack_height 0.0
foreach macro $macros {
  set macro_area [expr {$macro_area + [master_area [$macro getMaster]]}]
  set stack_height [expr {$stack_height + [microns [[$macro getMaster] getHeight]]}]
}
set macro_gap [expr {2 * $macro_halo_y}]
set stack_height [expr {$stack_height + ([llength $macros] - 1) * $macro_gap}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization($level)}]

set sram_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set sram_edge [expr {$core_margin + $sram_width + $macro_halo_x}]
set north_length [expr {[llength $north_slots] * $pin_min_tracks * $vertical_pitch + $sram_edge + $corner_keepout}]
set east_length [expr {[llength $east_slots] * $pin_min_tracks * $horizontal_pitch + 2 * $corner_keepout}]
set core_height [expr {max(sqrt($core_area), $stack_height, $east_length - 2 * $core_margin)}]
set core_height [snap_up $core_height $row_height]
set core_width [expr {max($core_area / $core_height, $north_length - 2 * $core_margin)}]
set core_width [snap_up $core_width $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
lassign [frozen_die $die_width $die_height [expr {$cell_area + $macro_area}]] die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "tile: %.0f um2 of cells and SRAMs, core %.2f x %.2f um, SRAM column %.1f um, pins need %.1f (north) and %.1f um (east)" \
  [expr {$cell_area + $macro_area}] $core_width $core_height $stack_height $north_length $east_length]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# TOWER STORE SRAMS
# Mirrored (MY), so that their pins on the left edge of the cell face east into the logic.
set y [snap_down [expr {$core_margin + ($core_height - $stack_height) / 2}] $row_height]
foreach macro $macros {
  place_macro -macro_name [$macro getName] -location [list $core_margin $y] -orientation MY
  $macro setPlacementStatus FIRM
  set y [expr {$y + [microns [[$macro getMaster] getHeight]] + $macro_gap}]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# PINS
# The scan pins start east of the SRAM column, so that flops can begin and end the chains next
# to them.
place_pin_run $north_slots north $vertical_pin_layer $sram_edge [expr {$die_width - $corner_keepout}]
place_pin_run $east_slots east $horizontal_pin_layer $corner_keepout [expr {$die_height - $corner_keepout}]
