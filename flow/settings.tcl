# FLOORPLAN
array set target_utilization {
  cluster_tile          0.62
  cluster_merger        0.56
  supercluster_builder  0.60
}
set channel_limit      12.0   ;# widest plain channel between partitions
set channel_width      11.88  ;# on the row and site grid, so that snapping stays under the limit
set core_margin        2.16   ;# die edge to core edge of a partition, 8 rows
# Each partition's die at RTL freeze, in um, which the limits hold as a goal. The floorplan keeps it, and fails when
# the netlist would need more than this much utilization above the start.
array set frozen_outline {
  cluster_tile    {155.790 156.060}
  cluster_merger  {268.812 50.760}
}
set frozen_outline_margin 0.01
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
set bump_column_x      13.86  ;# centre of the first VDD bump column on the top's die

# SCAN
set scan_chain_limit   400
array set scan_chain_constant {
  cluster_tile          SCAN_CHAINS_TILE
  cluster_merger        SCAN_CHAINS_MERGER
  supercluster_builder  SCAN_CHAINS_TOP
}
set scan_end_distance  20.0   ;# a chain's end flops to their scan pins
set scan_port_repair_delay 450.0  ;# ps, a partition's scan input budget of 400 held 50 tighter at repair
set partition_repair_derate 1.25  ;# late, on the partitions' arcs while the top repairs: about 110 ps on a tile's 440
set scan_wire_buffer   BUFx12f_ASAP7_75t_SL   ;# on the top's wires between scan ports and tiles
set scan_en_leaf_fanout 24
set scan_en_tree_fanout 12

# SPARE CELLS
# Islands on a grid of squares over the core, {x y} in um. A square's centre is at most 0.71 of its diagonal pitch
# from its corners, so 25 um of reach needs pitches under 35 um. The partitions' pitches give about 1% of their final
# cells as spares, and the top's is set by the reach alone. A square without logic at global placement gets an
# island too where at least this share of it is free of blocks, because repair and the scan enable tree may place
# cells there later.
array set spare_island_pitch {
  cluster_tile          {21.6 19.0}
  cluster_merger        {22.0 23.2}
  supercluster_builder  {30.0 30.0}
}
set spare_free_share   0.02
set spare_distance_limit 25.0   ;# um from any logic cell to its nearest island
set spare_share_min    0.9    ;# percent of a partition's cells, fill, decap and taps aside
set revision_pair_distance 3.0  ;# um between the centres of a revision bit's two tie cells
set spare_vt           R
set spare_gates        {INVx1 INVx3 BUFx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x2 AO22x1 AOI22x1 OAI22x1 TIEHIx1 TIELOx1}
set spare_flop         SDFHx1
set spare_flop_count   2

# PLACEMENT
set placement_density  0.70
set utilization_growth 0.10   ;# repair at placement may add this much to the start
set repair_slew_margin 20     ;# percent of each slew limit kept in hand
set repair_cap_margin  10     ;# percent of each load limit kept in hand
set repair_max_fanout  32

# CLOCK TREE
# The tree's estimate prices clock wires by the layers of the clock range. The top's trunks are routed on M6 and M7,
# which extract at about 0.7 of the resistance that a range from M2 prices, so the top's range is narrowed to them.
array set clock_routing_range {
  cluster_tile          M2-M6
  cluster_merger        M2-M6
  supercluster_builder  M6-M7
}
array set clock_wire_layer_of {
  cluster_tile          M5
  cluster_merger        M5
  supercluster_builder  M7
}
set clock_leaf_slew    37.5   ;# ps at the register clock pins, the libraries' own pace; the SDC's limit is 80
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set clock_gate_cell    ICGx4_ASAP7_75t_SL
set sram_clock_pins    {rclk wclk clk}
set sram_clock_buffer  BUFx12f_ASAP7_75t_SL
set partition_clock_buffer BUFx4_ASAP7_75t_SL
set partition_clock_tolerance 10   ;# ps, a partition's mean arrival may lead the top's registers by this much
set partition_clock_buffers_most 8
set top_clock_target   450    ;# ps at SS, the specification's mean arrival of every level's registers
set top_root_buffer    BUFx4_ASAP7_75t_SL
set top_root_buffers_most 4

# TIMING REPAIR
set setup_margin       25     ;# ps, global routes read the tile's wide accumulator nets about 50 ps slower than placement
set hold_margin        10     ;# ps, sign-off read the scan inputs 6 ps worse than the flow
set hold_delay_cells   {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_buffer_limit  7.0    ;# percent of cell area
set hold_mend_slack    5      ;# ps at FF, below which an endpoint left by repair gets its own delay cell
set hold_mend_cell     HB1xp67_ASAP7_75t_R
set hold_mend_setup_slack 50  ;# ps at SS that such an endpoint must have, for the cell's 35 ps there
set hold_share_margin  5      ;# ps above a partition input's smallest share at FF, for the flat session's own means

# GLOBAL AND DETAILED ROUTE
set bottom_routing_layer M2   ;# M1 carries only the cells' own pins and rails
# Capacity kept back on each layer at global route. The north-east corner of the tile, where the
# clock and corner exchange pins meet, overflowed by one track on 13 edges at 0.25 to 0.30.
array set routing_adjustment {
  M2 0.20
  M3 0.15
  M4 0.10
  M5 0.10
  M6 0.10
  M7 0.10
}
