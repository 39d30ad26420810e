// Cluster records of the tile to the merger, in index order, then the event's done word.
module tile_cluster_output
  import supercluster_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               accumulate_done,
  input  logic [SEEDS_PER_TILE*SUM_BITS-1:0] sums,
  input  logic [SEEDS_PER_TILE*5-1:0]        seed_eta,
  input  logic [SEEDS_PER_TILE*7-1:0]        seed_phi,
  input  logic [7:0]                         event_number,
  input  logic                               seed_overflow,
  input  logic                               sweep_limit,
  input  logic [3:0]                         sweeps_run,
  output logic                               send_finished,
  output logic                               cluster_valid,
  output logic [3:0]                         cluster_index,
  output logic [SUM_BITS-1:0]                cluster_et,
  output logic [4:0]                         cluster_eta,
  output logic [6:0]                         cluster_phi,
  output logic                               cluster_done,
  output logic [7:0]                         cluster_event,
  output logic [1:0]                         cluster_flags,
  output logic [3:0]                         cluster_sweeps
);

  localparam int SLOTS = SEEDS_PER_TILE;

  logic [SLOTS-1:0][SUM_BITS-1:0] slot_sum;
  logic [SLOTS-1:0][4:0]          slot_eta;
  logic [SLOTS-1:0][6:0]          slot_phi;

  assign slot_sum = sums;
  assign slot_eta = seed_eta;
  assign slot_phi = seed_phi;

  // SLOT SCAN
  // The slot counter rests at zero, so slot 0 goes out in the cycle of accumulate_done.
  logic       sending;
  logic       active;
  logic [3:0] slot;
  logic       last_slot;

  assign active = accumulate_done | sending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      slot <= '0;
      last_slot <= 1'b0;
      cluster_valid <= 1'b0;
      cluster_done <= 1'b0;
    end else begin
      last_slot <= active & (slot == 4'(SLOTS - 1));
      cluster_done <= last_slot;
      cluster_valid <= active & (|slot_sum[slot]);
      if (active) begin
        slot <= slot + 4'd1;
        sending <= (slot != 4'(SLOTS - 1));
      end
    end
  end

  assign send_finished = last_slot;

  // RECORDS
  always_ff @(posedge clk) begin
    if (active) begin
      cluster_index <= slot;
      cluster_et <= slot_sum[slot];
      cluster_eta <= slot_eta[slot];
      cluster_phi <= slot_phi[slot];
    end
    if (last_slot) begin
      cluster_event <= event_number;
      cluster_flags <= {sweep_limit, seed_overflow};
      cluster_sweeps <= sweeps_run;
    end
  end

endmodule
