// Top of the supercluster builder: ingest, configuration, output stream, four tiles and the merger.
module supercluster_builder
  import supercluster_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tower_valid,
  input  logic                   tower_sof,
  input  logic [127:0]           tower_data,
  output logic                   sc_valid,
  output logic                   sc_last,
  output logic                   sc_readback,
  output logic [63:0]            sc_data,
  output logic                   sb_ready,
  output logic                   sb_framing_error,
  output logic                   sb_packet_error,
  output logic                   sb_seed_overflow,
  output logic                   sb_sc_overflow,
  output logic                   sb_sweep_limit,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int FEED_STAGES = 1;  // one more if the wire to the far tiles misses the input budget

  // RESET
  logic [3:0] tile_rst_n;
  logic       merger_rst_n;
  logic       core_rst_n;

  top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .tile_rst_n(tile_rst_n),
    .merger_rst_n(merger_rst_n),
    .core_rst_n(core_rst_n),
    .sb_ready(sb_ready)
  );

  // INGEST
  logic [127:0] word_data;
  logic         packet_word;
  logic         event_write;
  logic         flagged_write;
  logic [1:0]   event_tile;
  logic [5:0]   event_row;
  logic         event_half;
  logic         event_reverse;
  logic         event_start;
  logic         event_accept;
  logic         event_framing;
  logic         event_complete;
  logic [7:0]   complete_event;

  top_ingest u_ingest (
    .clk(clk),
    .rst_n(core_rst_n),
    .sb_ready(sb_ready),
    .tower_valid(tower_valid),
    .tower_sof(tower_sof),
    .tower_data(tower_data),
    .word_data(word_data),
    .packet_word(packet_word),
    .event_write(event_write),
    .flagged_write(flagged_write),
    .event_tile(event_tile),
    .event_row(event_row),
    .event_half(event_half),
    .event_reverse(event_reverse),
    .event_start(event_start),
    .event_accept(event_accept),
    .event_framing(event_framing),
    .event_complete(event_complete),
    .complete_event(complete_event)
  );

  // PACKETS
  logic        queue_full;
  logic        control_write;
  logic        table_write;
  logic        write_select;
  logic [7:0]  item_address;
  logic [31:0] item_data;
  logic        read_push;
  logic [1:0]  read_target;
  logic [7:0]  read_address;
  logic [5:0]  read_count;
  logic        framing_error;
  logic        packet_error;

  top_packet_decoder u_packet_decoder (
    .clk(clk),
    .rst_n(core_rst_n),
    .word_data(word_data),
    .packet_word(packet_word),
    .event_start(event_start),
    .event_accept(event_accept),
    .event_framing(event_framing),
    .queue_full(queue_full),
    .control_write(control_write),
    .table_write(table_write),
    .table_select(write_select),
    .item_address(item_address),
    .item_data(item_data),
    .read_push(read_push),
    .read_target(read_target),
    .read_address(read_address),
    .read_count(read_count),
    .framing_error(framing_error),
    .packet_error(packet_error)
  );

  // CONTROL REGISTERS
  logic [2:0]  event_flags;
  logic [1:0]  control_address;
  logic [9:0]  seed_threshold;
  logic [9:0]  neighbour_threshold;
  logic        mask_enable;
  logic [5:0]  status;
  logic [31:0] control_data;

  top_control_registers u_control_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .control_write(control_write),
    .write_address(item_address[1:0]),
    .write_data(item_data),
    .framing_error(framing_error),
    .packet_error(packet_error),
    .event_flags(event_flags),
    .event_complete(event_complete),
    .flagged_write(flagged_write),
    .read_address(control_address),
    .seed_threshold(seed_threshold),
    .neighbour_threshold(neighbour_threshold),
    .mask_enable(mask_enable),
    .status(status),
    .read_data(control_data)
  );

  assign sb_framing_error = status[0];
  assign sb_packet_error = status[1];
  assign sb_seed_overflow = status[2];
  assign sb_sc_overflow = status[4];
  assign sb_sweep_limit = status[5];

  // READBACK
  logic        rb_valid;
  logic [31:0] rb_data;
  logic        readback_taken;
  logic        table_read;
  logic        read_select;
  logic [7:0]  table_address;
  logic        readback_valid;
  logic [63:0] readback_word;

  top_readback u_readback (
    .clk(clk),
    .rst_n(core_rst_n),
    .read_push(read_push),
    .read_target(read_target),
    .read_address(read_address),
    .read_count(read_count),
    .control_data(control_data),
    .table_write(table_write),
    .rb_valid(rb_valid),
    .rb_data(rb_data),
    .readback_taken(readback_taken),
    .queue_full(queue_full),
    .control_address(control_address),
    .table_read(table_read),
    .table_select(read_select),
    .table_address(table_address),
    .readback_valid(readback_valid),
    .readback_word(readback_word)
  );

  // TABLE REQUESTS
  logic        cfg_req_valid;
  logic        cfg_req_write;
  logic        cfg_req_table;
  logic [7:0]  cfg_req_address;
  logic [31:0] cfg_req_data;

  top_table_port u_table_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .table_write(table_write),
    .write_select(write_select),
    .write_address(item_address),
    .write_data(item_data),
    .table_read(table_read),
    .read_select(read_select),
    .read_address(table_address),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_write(cfg_req_write),
    .cfg_req_table(cfg_req_table),
    .cfg_req_address(cfg_req_address),
    .cfg_req_data(cfg_req_data)
  );

  // FEED
  logic [3:0]        feed_valid;
  logic [3:0][5:0]   feed_row;
  logic [3:0]        feed_half;
  logic [3:0][127:0] feed_data;
  logic [3:0]        feed_done;
  logic [3:0][7:0]   feed_event;
  logic [3:0][9:0]   feed_seed_threshold;
  logic [3:0][9:0]   feed_neighbour_threshold;
  logic              cfg_event_valid;
  logic [7:0]        cfg_event;

  top_feed #(
    .STAGES(FEED_STAGES)
  ) u_feed (
    .clk(clk),
    .rst_n(core_rst_n),
    .word_data(word_data),
    .event_write(event_write),
    .event_tile(event_tile),
    .event_row(event_row),
    .event_half(event_half),
    .event_reverse(event_reverse),
    .event_complete(event_complete),
    .complete_event(complete_event),
    .seed_threshold(seed_threshold),
    .neighbour_threshold(neighbour_threshold),
    .mask_enable(mask_enable),
    .feed_valid(feed_valid),
    .feed_row(feed_row),
    .feed_half(feed_half),
    .feed_data(feed_data),
    .feed_done(feed_done),
    .feed_event(feed_event),
    .feed_seed_threshold(feed_seed_threshold),
    .feed_neighbour_threshold(feed_neighbour_threshold),
    .cfg_event_valid(cfg_event_valid),
    .cfg_event(cfg_event)
  );

  // OUTPUT STAGE
  logic        out_valid;
  logic        out_last;
  logic [62:0] out_data;

  top_output_stage u_output_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data),
    .readback_valid(readback_valid),
    .readback_word(readback_word),
    .readback_taken(readback_taken),
    .event_flags(event_flags),
    .sc_valid(sc_valid),
    .sc_last(sc_last),
    .sc_readback(sc_readback),
    .sc_data(sc_data)
  );

  // EXCHANGE LINKS
  // Each tile's outputs go straight to its neighbours' input registers, with no flop at the top.
  logic [3:0]        eta_valid;
  logic [3:0][1:0]   eta_kind;
  logic [3:0]        eta_change;
  logic [3:0][575:0] eta_data;
  logic [3:0]        phi_valid;
  logic [3:0][1:0]   phi_kind;
  logic [3:0]        phi_change;
  logic [3:0][511:0] phi_data;
  logic [3:0]        diag_valid;
  logic [3:0][1:0]   diag_kind;
  logic [3:0]        diag_change;
  logic [3:0][31:0]  diag_data;

  // CLUSTER RECORDS
  logic [3:0]       cluster_valid;
  logic [3:0][3:0]  cluster_index;
  logic [3:0][21:0] cluster_et;
  logic [3:0][4:0]  cluster_eta;
  logic [3:0][6:0]  cluster_phi;
  logic [3:0]       cluster_done;
  logic [7:0]       cluster_event;
  logic [3:0][1:0]  cluster_flags;
  logic [3:0]       cluster_sweeps;

  // TILES
  cluster_tile u_tile_0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .tile_index(2'd0),
    .feed_valid(feed_valid[0]),
    .feed_row(feed_row[0]),
    .feed_half(feed_half[0]),
    .feed_data(feed_data[0]),
    .feed_done(feed_done[0]),
    .feed_event(feed_event[0]),
    .cfg_seed_threshold(feed_seed_threshold[0]),
    .cfg_neighbour_threshold(feed_neighbour_threshold[0]),
    .xchg_eta_valid_out(eta_valid[0]),
    .xchg_eta_kind_out(eta_kind[0]),
    .xchg_eta_change_out(eta_change[0]),
    .xchg_eta_data_out(eta_data[0]),
    .xchg_phi_valid_out(phi_valid[0]),
    .xchg_phi_kind_out(phi_kind[0]),
    .xchg_phi_change_out(phi_change[0]),
    .xchg_phi_data_out(phi_data[0]),
    .xchg_diag_valid_out(diag_valid[0]),
    .xchg_diag_kind_out(diag_kind[0]),
    .xchg_diag_change_out(diag_change[0]),
    .xchg_diag_data_out(diag_data[0]),
    .xchg_eta_valid_in(eta_valid[1]),
    .xchg_eta_kind_in(eta_kind[1]),
    .xchg_eta_change_in(eta_change[1]),
    .xchg_eta_data_in(eta_data[1]),
    .xchg_phi_valid_in(phi_valid[2]),
    .xchg_phi_kind_in(phi_kind[2]),
    .xchg_phi_change_in(phi_change[2]),
    .xchg_phi_data_in(phi_data[2]),
    .xchg_diag_valid_in(diag_valid[3]),
    .xchg_diag_kind_in(diag_kind[3]),
    .xchg_diag_change_in(diag_change[3]),
    .xchg_diag_data_in(diag_data[3]),
    .cluster_valid(cluster_valid[0]),
    .cluster_index(cluster_index[0]),
    .cluster_et(cluster_et[0]),
    .cluster_eta(cluster_eta[0]),
    .cluster_phi(cluster_phi[0]),
    .cluster_done(cluster_done[0]),
    .cluster_event(cluster_event),
    .cluster_flags(cluster_flags[0]),
    .cluster_sweeps(cluster_sweeps),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS_TOP + 0 * SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE]),
    .scan_out(scan_out[SCAN_CHAINS_TOP + 0 * SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE])
  );

  cluster_tile u_tile_1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .tile_index(2'd1),
    .feed_valid(feed_valid[1]),
    .feed_row(feed_row[1]),
    .feed_half(feed_half[1]),
    .feed_data(feed_data[1]),
    .feed_done(feed_done[1]),
    .feed_event(feed_event[1]),
    .cfg_seed_threshold(feed_seed_threshold[1]),
    .cfg_neighbour_threshold(feed_neighbour_threshold[1]),
    .xchg_eta_valid_out(eta_valid[1]),
    .xchg_eta_kind_out(eta_kind[1]),
    .xchg_eta_change_out(eta_change[1]),
    .xchg_eta_data_out(eta_data[1]),
    .xchg_phi_valid_out(phi_valid[1]),
    .xchg_phi_kind_out(phi_kind[1]),
    .xchg_phi_change_out(phi_change[1]),
    .xchg_phi_data_out(phi_data[1]),
    .xchg_diag_valid_out(diag_valid[1]),
    .xchg_diag_kind_out(diag_kind[1]),
    .xchg_diag_change_out(diag_change[1]),
    .xchg_diag_data_out(diag_data[1]),
    .xchg_eta_valid_in(eta_valid[0]),
    .xchg_eta_kind_in(eta_kind[0]),
    .xchg_eta_change_in(eta_change[0]),
    .xchg_eta_data_in(eta_data[0]),
    .xchg_phi_valid_in(phi_valid[3]),
    .xchg_phi_kind_in(phi_kind[3]),
    .xchg_phi_change_in(phi_change[3]),
    .xchg_phi_data_in(phi_data[3]),
    .xchg_diag_valid_in(diag_valid[2]),
    .xchg_diag_kind_in(diag_kind[2]),
    .xchg_diag_change_in(diag_change[2]),
    .xchg_diag_data_in(diag_data[2]),
    .cluster_valid(cluster_valid[1]),
    .cluster_index(cluster_index[1]),
    .cluster_et(cluster_et[1]),
    .cluster_eta(cluster_eta[1]),
    .cluster_phi(cluster_phi[1]),
    .cluster_done(cluster_done[1]),
    .cluster_event(),
    .cluster_flags(cluster_flags[1]),
    .cluster_sweeps(),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS_TOP + 1 * SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE]),
    .scan_out(scan_out[SCAN_CHAINS_TOP + 1 * SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE])
  );

  cluster_tile u_tile_2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .tile_index(2'd2),
    .feed_valid(feed_valid[2]),
    .feed_row(feed_row[2]),
    .feed_half(feed_half[2]),
    .feed_data(feed_data[2]),
    .feed_done(feed_done[2]),
    .feed_event(feed_event[2]),
    .cfg_seed_threshold(feed_seed_threshold[2]),
    .cfg_neighbour_threshold(feed_neighbour_threshold[2]),
    .xchg_eta_valid_out(eta_valid[2]),
    .xchg_eta_kind_out(eta_kind[2]),
    .xchg_eta_change_out(eta_change[2]),
    .xchg_eta_data_out(eta_data[2]),
    .xchg_phi_valid_out(phi_valid[2]),
    .xchg_phi_kind_out(phi_kind[2]),
    .xchg_phi_change_out(phi_change[2]),
    .xchg_phi_data_out(phi_data[2]),
    .xchg_diag_valid_out(diag_valid[2]),
    .xchg_diag_kind_out(diag_kind[2]),
    .xchg_diag_change_out(diag_change[2]),
    .xchg_diag_data_out(diag_data[2]),
    .xchg_eta_valid_in(eta_valid[3]),
    .xchg_eta_kind_in(eta_kind[3]),
    .xchg_eta_change_in(eta_change[3]),
    .xchg_eta_data_in(eta_data[3]),
    .xchg_phi_valid_in(phi_valid[0]),
    .xchg_phi_kind_in(phi_kind[0]),
    .xchg_phi_change_in(phi_change[0]),
    .xchg_phi_data_in(phi_data[0]),
    .xchg_diag_valid_in(diag_valid[1]),
    .xchg_diag_kind_in(diag_kind[1]),
    .xchg_diag_change_in(diag_change[1]),
    .xchg_diag_data_in(diag_data[1]),
    .cluster_valid(cluster_valid[2]),
    .cluster_index(cluster_index[2]),
    .cluster_et(cluster_et[2]),
    .cluster_eta(cluster_eta[2]),
    .cluster_phi(cluster_phi[2]),
    .cluster_done(cluster_done[2]),
    .cluster_event(),
    .cluster_flags(cluster_flags[2]),
    .cluster_sweeps(),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS_TOP + 2 * SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE]),
    .scan_out(scan_out[SCAN_CHAINS_TOP + 2 * SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE])
  );

  cluster_tile u_tile_3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .tile_index(2'd3),
    .feed_valid(feed_valid[3]),
    .feed_row(feed_row[3]),
    .feed_half(feed_half[3]),
    .feed_data(feed_data[3]),
    .feed_done(feed_done[3]),
    .feed_event(feed_event[3]),
    .cfg_seed_threshold(feed_seed_threshold[3]),
    .cfg_neighbour_threshold(feed_neighbour_threshold[3]),
    .xchg_eta_valid_out(eta_valid[3]),
    .xchg_eta_kind_out(eta_kind[3]),
    .xchg_eta_change_out(eta_change[3]),
    .xchg_eta_data_out(eta_data[3]),
    .xchg_phi_valid_out(phi_valid[3]),
    .xchg_phi_kind_out(phi_kind[3]),
    .xchg_phi_change_out(phi_change[3]),
    .xchg_phi_data_out(phi_data[3]),
    .xchg_diag_valid_out(diag_valid[3]),
    .xchg_diag_kind_out(diag_kind[3]),
    .xchg_diag_change_out(diag_change[3]),
    .xchg_diag_data_out(diag_data[3]),
    .xchg_eta_valid_in(eta_valid[2]),
    .xchg_eta_kind_in(eta_kind[2]),
    .xchg_eta_change_in(eta_change[2]),
    .xchg_eta_data_in(eta_data[2]),
    .xchg_phi_valid_in(phi_valid[1]),
    .xchg_phi_kind_in(phi_kind[1]),
    .xchg_phi_change_in(phi_change[1]),
    .xchg_phi_data_in(phi_data[1]),
    .xchg_diag_valid_in(diag_valid[0]),
    .xchg_diag_kind_in(diag_kind[0]),
    .xchg_diag_change_in(diag_change[0]),
    .xchg_diag_data_in(diag_data[0]),
    .cluster_valid(cluster_valid[3]),
    .cluster_index(cluster_index[3]),
    .cluster_et(cluster_et[3]),
    .cluster_eta(cluster_eta[3]),
    .cluster_phi(cluster_phi[3]),
    .cluster_done(cluster_done[3]),
    .cluster_event(),
    .cluster_flags(cluster_flags[3]),
    .cluster_sweeps(),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS_TOP + 3 * SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE]),
    .scan_out(scan_out[SCAN_CHAINS_TOP + 3 * SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE])
  );

  // MERGER
  cluster_merger u_merger (
    .clk(clk),
    .rst_n(merger_rst_n),
    .cluster_valid(cluster_valid),
    .cluster_index(cluster_index),
    .cluster_et(cluster_et),
    .cluster_eta(cluster_eta),
    .cluster_phi(cluster_phi),
    .cluster_done(cluster_done),
    .cluster_event(cluster_event),
    .cluster_flags(cluster_flags),
    .cluster_sweeps(cluster_sweeps),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_write(cfg_req_write),
    .cfg_req_table(cfg_req_table),
    .cfg_req_address(cfg_req_address),
    .cfg_req_data(cfg_req_data),
    .cfg_event_valid(cfg_event_valid),
    .cfg_event(cfg_event),
    .rb_valid(rb_valid),
    .rb_data(rb_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS_TOP + 4 * SCAN_CHAINS_TILE +: SCAN_CHAINS_MERGER]),
    .scan_out(scan_out[SCAN_CHAINS_TOP + 4 * SCAN_CHAINS_TILE +: SCAN_CHAINS_MERGER])
  );

  // OWN SCAN CHAINS
  // The top's own chains are stitched after placement, so they are tied low here.
  assign scan_out[SCAN_CHAINS_TOP-1:0] = '0;

endmodule
