// Cluster tile: seeds, growth and accumulation of one 16 x 36 quadrant.
module cluster_tile
  import supercluster_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [1:0]                            tile_index,
  input  logic                                  feed_valid,
  input  logic [5:0]                            feed_row,
  input  logic                                  feed_half,
  input  logic [8*TOWER_BITS-1:0]               feed_data,
  input  logic                                  feed_done,
  input  logic [7:0]                            feed_event,
  input  logic [ET_BITS-1:0]                    cfg_seed_threshold,
  input  logic [ET_BITS-1:0]                    cfg_neighbour_threshold,
  output logic                                  xchg_eta_valid_out,
  output logic [1:0]                            xchg_eta_kind_out,
  output logic                                  xchg_eta_change_out,
  output logic [TILE_ROWS*LABEL_BITS-1:0]       xchg_eta_data_out,
  output logic                                  xchg_phi_valid_out,
  output logic [1:0]                            xchg_phi_kind_out,
  output logic                                  xchg_phi_change_out,
  output logic [2*TILE_COLUMNS*LABEL_BITS-1:0]  xchg_phi_data_out,
  output logic                                  xchg_diag_valid_out,
  output logic [1:0]                            xchg_diag_kind_out,
  output logic                                  xchg_diag_change_out,
  output logic [2*LABEL_BITS-1:0]               xchg_diag_data_out,
  input  logic                                  xchg_eta_valid_in,
  input  logic [1:0]                            xchg_eta_kind_in,
  input  logic                                  xchg_eta_change_in,
  input  logic [TILE_ROWS*LABEL_BITS-1:0]       xchg_eta_data_in,
  input  logic                                  xchg_phi_valid_in,
  input  logic [1:0]                            xchg_phi_kind_in,
  input  logic                                  xchg_phi_change_in,
  input  logic [2*TILE_COLUMNS*LABEL_BITS-1:0]  xchg_phi_data_in,
  input  logic                                  xchg_diag_valid_in,
  input  logic [1:0]                            xchg_diag_kind_in,
  input  logic                                  xchg_diag_change_in,
  input  logic [2*LABEL_BITS-1:0]               xchg_diag_data_in,
  output logic                                  cluster_valid,
  output logic [3:0]                            cluster_index,
  output logic [SUM_BITS-1:0]                   cluster_et,
  output logic [4:0]                            cluster_eta,
  output logic [6:0]                            cluster_phi,
  output logic                                  cluster_done,
  output logic [7:0]                            cluster_event,
  output logic [1:0]                            cluster_flags,
  output logic [3:0]                            cluster_sweeps,
  input  logic                                  scan_en,
  input  logic [SCAN_CHAINS_TILE-1:0]           scan_in,
  output logic [SCAN_CHAINS_TILE-1:0]           scan_out
);

  localparam int COLUMNS = TILE_COLUMNS;
  localparam int ROWS = TILE_ROWS;
  localparam int SLOTS = SEEDS_PER_TILE;
  localparam int RECORD_BITS = 4 + SUM_BITS;

  assign scan_out = '0;

  // RESET AND INPUT REGISTERS
  logic                        reset_n;
  logic [1:0]                  tile;
  logic                        write_valid;
  logic [5:0]                  write_row;
  logic                        write_half;
  logic [8*TOWER_BITS-1:0]     write_data;
  logic                        capture_valid;
  logic [5:0]                  capture_row;
  logic                        capture_half;
  logic                        event_done;
  logic [7:0]                  event_number;
  logic [ET_BITS-1:0]          seed_threshold;
  logic [ET_BITS-1:0]          neighbour_threshold;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The boundary ET capture has its own copy of the write registers, because its row decode fans out
  // to every capture register of rows 0 and 35.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      capture_valid <= 1'b0;
      event_done <= 1'b0;
    end else begin
      write_valid <= feed_valid;
      capture_valid <= feed_valid;
      event_done <= feed_done;
    end
  end

  always_ff @(posedge clk) begin
    tile <= tile_index;
    write_row <= feed_row;
    write_half <= feed_half;
    capture_row <= feed_row;
    capture_half <= feed_half;
    write_data <= feed_data;
    event_number <= feed_event;
    seed_threshold <= cfg_seed_threshold;
    neighbour_threshold <= cfg_neighbour_threshold;
  end

  // CONTROL
  logic                        start_accept;
  logic                        start;
  logic                        read_enable;
  logic [5:0]                  read_row;
  logic                        read_accumulate;
  logic                        sweep_update;
  logic                        label_round;
  logic                        seed_round;
  logic                        rows_loaded;
  logic                        any_change;
  logic                        accumulate_done;
  logic                        send_finished;
  logic [7:0]                  current_event;
  logic [ET_BITS-1:0]          current_seed_threshold;
  logic [ET_BITS-1:0]          current_neighbour_threshold;
  logic [3:0]                  sweeps_run;
  logic                        sweep_limit;

  tile_control u_control (
    .clk(clk),
    .rst_n(reset_n),
    .event_done(event_done),
    .event_number(event_number),
    .seed_threshold(seed_threshold),
    .neighbour_threshold(neighbour_threshold),
    .rows_loaded(rows_loaded),
    .any_change(any_change),
    .send_finished(send_finished),
    .start_accept(start_accept),
    .start(start),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_accumulate(read_accumulate),
    .sweep_update(sweep_update),
    .label_round(label_round),
    .seed_round(seed_round),
    .current_event(current_event),
    .current_seed_threshold(current_seed_threshold),
    .current_neighbour_threshold(current_neighbour_threshold),
    .sweeps_run(sweeps_run),
    .sweep_limit(sweep_limit)
  );

  // TOWER STORE
  logic                        store_valid;
  logic                        store_accumulate;
  logic                        row_valid;
  logic [5:0]                  row_index;
  logic                        row_accumulate;
  logic [COLUMNS*ET_BITS-1:0]  row_et;
  logic [ROWS*ET_BITS-1:0]     edge_column_et;
  logic [COLUMNS*ET_BITS-1:0]  first_row_et;
  logic [COLUMNS*ET_BITS-1:0]  last_row_et;

  tile_tower_store u_store (
    .clk(clk),
    .rst_n(reset_n),
    .write_valid(write_valid),
    .write_row(write_row),
    .write_half(write_half),
    .write_data(write_data),
    .capture_valid(capture_valid),
    .capture_row(capture_row),
    .capture_half(capture_half),
    .event_done(event_done),
    .start_accept(start_accept),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_accumulate(read_accumulate),
    .store_valid(store_valid),
    .store_accumulate(store_accumulate),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_accumulate(row_accumulate),
    .row_et(row_et),
    .edge_column_et(edge_column_et),
    .first_row_et(first_row_et),
    .last_row_et(last_row_et)
  );

  // EXCHANGE
  logic [ROWS*LABEL_BITS-1:0]     edge_column_labels;
  logic [COLUMNS*LABEL_BITS-1:0]  first_row_labels;
  logic [COLUMNS*LABEL_BITS-1:0]  last_row_labels;
  logic                           own_change;
  logic [ROWS*LABEL_BITS-1:0]     halo_column;
  logic [COLUMNS*LABEL_BITS-1:0]  halo_above;
  logic [COLUMNS*LABEL_BITS-1:0]  halo_below;
  logic [2*LABEL_BITS-1:0]        halo_corners;
  logic [2:0]                     partial_valid_out;
  logic [3*RECORD_BITS-1:0]       partial_data_out;
  logic [2:0]                     partial_valid_in;
  logic [3*RECORD_BITS-1:0]       partial_data_in;

  tile_exchange u_exchange (
    .clk(clk),
    .rst_n(reset_n),
    .et_round(start_accept),
    .edge_column_et(edge_column_et),
    .first_row_et(first_row_et),
    .last_row_et(last_row_et),
    .label_round(label_round),
    .seed_round(seed_round),
    .own_change(own_change),
    .edge_column_labels(edge_column_labels),
    .first_row_labels(first_row_labels),
    .last_row_labels(last_row_labels),
    .partial_valid_out(partial_valid_out),
    .partial_data_out(partial_data_out),
    .xchg_eta_valid_out(xchg_eta_valid_out),
    .xchg_eta_kind_out(xchg_eta_kind_out),
    .xchg_eta_change_out(xchg_eta_change_out),
    .xchg_eta_data_out(xchg_eta_data_out),
    .xchg_phi_valid_out(xchg_phi_valid_out),
    .xchg_phi_kind_out(xchg_phi_kind_out),
    .xchg_phi_change_out(xchg_phi_change_out),
    .xchg_phi_data_out(xchg_phi_data_out),
    .xchg_diag_valid_out(xchg_diag_valid_out),
    .xchg_diag_kind_out(xchg_diag_kind_out),
    .xchg_diag_change_out(xchg_diag_change_out),
    .xchg_diag_data_out(xchg_diag_data_out),
    .xchg_eta_valid_in(xchg_eta_valid_in),
    .xchg_eta_kind_in(xchg_eta_kind_in),
    .xchg_eta_change_in(xchg_eta_change_in),
    .xchg_eta_data_in(xchg_eta_data_in),
    .xchg_phi_valid_in(xchg_phi_valid_in),
    .xchg_phi_kind_in(xchg_phi_kind_in),
    .xchg_phi_change_in(xchg_phi_change_in),
    .xchg_phi_data_in(xchg_phi_data_in),
    .xchg_diag_valid_in(xchg_diag_valid_in),
    .xchg_diag_kind_in(xchg_diag_kind_in),
    .xchg_diag_change_in(xchg_diag_change_in),
    .xchg_diag_data_in(xchg_diag_data_in),
    .halo_column(halo_column),
    .halo_above(halo_above),
    .halo_below(halo_below),
    .halo_corners(halo_corners),
    .any_change(any_change),
    .partial_valid_in(partial_valid_in),
    .partial_data_in(partial_data_in)
  );

  // SEED FINDER
  logic                             load_ahead;
  logic                             load_valid;
  logic [COLUMNS*LABEL_BITS-1:0]    load_labels;
  logic [COLUMNS-1:0]               load_mask;
  logic                             seed_overflow;
  logic [SLOTS*5-1:0]               seed_eta;
  logic [SLOTS*7-1:0]               seed_phi;

  tile_seed_finder u_seed_finder (
    .clk(clk),
    .rst_n(reset_n),
    .tile_index(tile),
    .start(start),
    .seed_threshold(current_seed_threshold),
    .neighbour_threshold(current_neighbour_threshold),
    .row_valid(row_valid & ~row_accumulate),
    .row_index(row_index),
    .row_et(row_et),
    .halo_column(halo_column),
    .halo_above(halo_above),
    .halo_below(halo_below),
    .halo_corners(halo_corners),
    .load_ahead(load_ahead),
    .load_valid(load_valid),
    .load_labels(load_labels),
    .load_mask(load_mask),
    .rows_loaded(rows_loaded),
    .seed_overflow(seed_overflow),
    .seed_eta(seed_eta),
    .seed_phi(seed_phi)
  );

  // SWEEP ENGINE
  logic [COLUMNS*LABEL_BITS-1:0]    row_labels;

  tile_sweep_engine u_sweep_engine (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .load_ahead(load_ahead),
    .load_valid(load_valid),
    .load_labels(load_labels),
    .load_mask(load_mask),
    .sweep_update(sweep_update),
    .label_round(label_round),
    .halo_column(halo_column),
    .halo_above(halo_above),
    .halo_below(halo_below),
    .halo_corners(halo_corners),
    .readout_valid(store_valid & store_accumulate),
    .edge_column_labels(edge_column_labels),
    .first_row_labels(first_row_labels),
    .last_row_labels(last_row_labels),
    .own_change(own_change),
    .row_labels(row_labels)
  );

  // ACCUMULATOR
  logic                             accumulate_valid;
  logic                             rows_done;
  logic [SLOTS*SUM_BITS-1:0]        sums;

  assign accumulate_valid = row_valid & row_accumulate;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rows_done <= 1'b0;
    end else begin
      rows_done <= accumulate_valid & (row_index == 6'(ROWS - 1));
    end
  end

  tile_accumulator u_accumulator (
    .clk(clk),
    .rst_n(reset_n),
    .tile_index(tile),
    .start(start),
    .row_valid(accumulate_valid),
    .row_labels(row_labels),
    .row_et(row_et),
    .rows_done(rows_done),
    .partial_valid_out(partial_valid_out),
    .partial_data_out(partial_data_out),
    .partial_valid_in(partial_valid_in),
    .partial_data_in(partial_data_in),
    .done(accumulate_done),
    .sums(sums)
  );

  // CLUSTER OUTPUT
  tile_cluster_output u_cluster_output (
    .clk(clk),
    .rst_n(reset_n),
    .accumulate_done(accumulate_done),
    .sums(sums),
    .seed_eta(seed_eta),
    .seed_phi(seed_phi),
    .event_number(current_event),
    .seed_overflow(seed_overflow),
    .sweep_limit(sweep_limit),
    .sweeps_run(sweeps_run),
    .send_finished(send_finished),
    .cluster_valid(cluster_valid),
    .cluster_index(cluster_index),
    .cluster_et(cluster_et),
    .cluster_eta(cluster_eta),
    .cluster_phi(cluster_phi),
    .cluster_done(cluster_done),
    .cluster_event(cluster_event),
    .cluster_flags(cluster_flags),
    .cluster_sweeps(cluster_sweeps)
  );

endmodule
