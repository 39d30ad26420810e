// Cluster records of the event by id, and the event's start and status.
module merger_collect
  import supercluster_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [3:0]                        cluster_valid,
  input  logic [15:0]                       cluster_index,
  input  logic [87:0]                       cluster_et,
  input  logic [19:0]                       cluster_eta,
  input  logic [27:0]                       cluster_phi,
  input  logic [3:0]                        cluster_done,
  input  logic [7:0]                        cluster_event,
  input  logic [7:0]                        cluster_flags,
  input  logic [3:0]                        cluster_sweeps,
  input  logic                              event_sent,
  output logic [CLUSTERS-1:0][SUM_BITS-1:0] record_et,
  output logic [CLUSTERS-1:0][2:0]          record_et_bin,
  output logic [CLUSTERS-1:0][4:0]          record_eta,
  output logic [CLUSTERS-1:0][6:0]          record_phi,
  output logic                              start,
  output logic [CLUSTERS-1:0]               start_present,
  output logic [7:0]                        event_number,
  output logic [1:0]                        event_flags,
  output logic [3:0]                        event_sweeps
);

  localparam int TILES = 4;

  // Window ET bin, msb(ET) - 3 held within 0 to 7
  function automatic logic [2:0] window_et_bin(logic [SUM_BITS-1:0] et);
    if (|et[SUM_BITS-1:10]) begin
      return 3'd7;
    end else if (et[9]) begin
      return 3'd6;
    end else if (et[8]) begin
      return 3'd5;
    end else if (et[7]) begin
      return 3'd4;
    end else if (et[6]) begin
      return 3'd3;
    end else if (et[5]) begin
      return 3'd2;
    end else if (et[4]) begin
      return 3'd1;
    end else begin
      return 3'd0;
    end
  endfunction

  logic [CLUSTERS-1:0]    record_write;
  logic [CLUSTERS-1:0]    present;
  logic [TILES-1:0]       done_seen;
  logic                   busy;
  logic [TILES-1:0][1:0]  tile_flags;
  logic [TILES-1:0][2:0]  lane_et_bin;

  // RECORD STORE
  for (genvar tile = 0; tile < TILES; tile++) begin : g_lane
    assign lane_et_bin[tile] = window_et_bin(cluster_et[SUM_BITS*tile +: SUM_BITS]);
  end

  for (genvar id = 0; id < CLUSTERS; id++) begin : g_record
    localparam int TILE = id / SEEDS_PER_TILE;
    localparam logic [3:0] INDEX = 4'(id % SEEDS_PER_TILE);

    logic                record_clk;
    logic [SUM_BITS-1:0] et_q;
    logic [2:0]          et_bin_q;
    logic [4:0]          eta_q;
    logic [6:0]          phi_q;

    assign record_write[id] = cluster_valid[TILE] && cluster_index[4*TILE +: 4] == INDEX;

    clock_gate u_gate (
      .clk(clk),
      .enable(record_write[id]),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      et_q <= cluster_et[SUM_BITS*TILE +: SUM_BITS];
      et_bin_q <= lane_et_bin[TILE];
      eta_q <= cluster_eta[5*TILE +: 5];
      phi_q <= cluster_phi[7*TILE +: 7];
    end

    assign record_et[id] = et_q;
    assign record_et_bin[id] = et_bin_q;
    assign record_eta[id] = eta_q;
    assign record_phi[id] = phi_q;
  end

  // EVENT START
  // A record in the cycle of the last done still belongs to the event.
  assign start_present = present | record_write;
  assign start = &(done_seen | cluster_done) && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
      done_seen <= '0;
      busy <= 1'b0;
    end else if (start) begin
      present <= '0;
      done_seen <= '0;
      busy <= 1'b1;
    end else begin
      present <= start_present;
      done_seen <= done_seen | cluster_done;
      if (event_sent) begin
        busy <= 1'b0;
      end
    end
  end

  // EVENT STATUS
  always_ff @(posedge clk) begin
    if (cluster_done[0]) begin
      event_number <= cluster_event;
      event_sweeps <= cluster_sweeps;
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (cluster_done[tile]) begin
        tile_flags[tile] <= cluster_flags[2*tile +: 2];
      end
    end
  end

  assign event_flags = tile_flags[0] | tile_flags[1] | tile_flags[2] | tile_flags[3];

endmodule
