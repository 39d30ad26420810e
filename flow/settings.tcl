# FLOORPLAN
array set target_utilization {
  cluster_tile          0.62
  cluster_merger        0.56
  supercluster_builder  0.60
}
set channel_limit      12.0   ;# widest plain channel between partitions
set channel_width      11.88  ;# on the row and site grid, so that snapping stays under the limit
set core_margin        2.16   ;# die edge to core edge of a partition, 8 rows
set tap_distance       25.0
set macro_halo_x       1.50   ;# pin side of the tower store and table SRAMs
set macro_halo_y       1.08
set partition_halo     1.08   ;# rows of the top kept clear of a partition's edge

# PINS
set pin_min_tracks     2      ;# least pitch between two signal pins, in tracks
set clock_pin_gap    3      ;# empty pin slots on each side of a clock pin
set corner_keepout     2.0

# ROUTING AND POWER
array set top_routing_layer {
  cluster_tile          M6
  cluster_merger        M6
  supercluster_builder  M7
}
set partition_supply_pin_layer M6
set bump_pitch         50.0   ;# each rail; the other rail is offset by half a pitch in x
set bump_size          16.0

# SCAN
set scan_chain_limit   400
array set scan_chain_constant {
  cluster_tile          SCAN_CHAINS_TILE
  cluster_merger        SCAN_CHAINS_MERGER
  supercluster_builder  SCAN_CHAINS_TOP
}
set scan_end_distance  20.0   ;# a chain's end flops to their scan pins
set scan_port_repair_delay 500.0  ;# ps, a partition's scan port budget of 400 held 100 tighter at repair
set scan_wire_buffer   BUFx12f_ASAP7_75t_SL   ;# on the top's wires between scan ports and tiles
set scan_en_leaf_fanout 24
set scan_en_tree_fanout 12

# PLACEMENT
set placement_density  0.70
set utilization_growth 0.10   ;# repair at placement may add this much to the start
set repair_slew_margin 20     ;# percent of each slew limit kept in hand
set repair_cap_margin  10     ;# percent of each load limit kept in hand
set repair_max_fanout  32
