// Seed and absorb rounds of an event, one supercluster a round.
module merger_rounds
  import supercluster_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              start,
  input  logic [CLUSTERS-1:0]               start_present,
  input  logic [CLUSTERS-1:0][SUM_BITS-1:0] record_et,
  input  logic [CLUSTERS-1:0][2:0]          record_et_bin,
  input  logic [CLUSTERS-1:0][4:0]          record_eta,
  input  logic [CLUSTERS-1:0][6:0]          record_phi,
  output logic [5:0]                        round_address,
  input  logic [7:0]                        round_entry,
  output logic                              absorb_valid,
  output logic                              absorb_end,
  output logic [CLUSTERS-1:0]               absorbed,
  output logic [4:0]                        absorb_eta,
  output logic [6:0]                        absorb_phi,
  output logic [3:0]                        sc_count,
  output logic                              sc_overflow
);

  // Phase 0 takes the remaining set, phases 1 to 5 finish the maximum, 6 reads the window, 7 takes the bounds and
  // 8 absorbs.
  localparam logic [3:0] ABSORB_PHASE = 4'd8;

  logic                active;
  logic [3:0]          phase;
  logic [3:0]          round;
  logic [CLUSTERS-1:0] remaining;
  logic                remaining_any;
  logic                round_end;
  logic [CLUSTERS-1:0] window_hit;

  // SEED
  logic [2:0] seed_et_bin;
  logic [4:0] seed_eta;
  logic [6:0] seed_phi;
  logic [3:0] seed_distance;

  merger_seed_select u_seed_select (
    .clk(clk),
    .rst_n(rst_n),
    .remaining(remaining),
    .record_et(record_et),
    .record_et_bin(record_et_bin),
    .record_eta(record_eta),
    .record_phi(record_phi),
    .seed_et_bin(seed_et_bin),
    .seed_eta(seed_eta),
    .seed_phi(seed_phi)
  );

  // Eta distance from the middle of the barrel
  assign seed_distance = seed_eta[3:0] ^ {4{!seed_eta[4]}};
  assign round_address = {seed_et_bin, seed_distance[3:1]};

  // ABSORB
  merger_absorb u_absorb (
    .clk(clk),
    .window_entry(round_entry),
    .seed_eta(seed_eta),
    .seed_phi(seed_phi),
    .record_eta(record_eta),
    .record_phi(record_phi),
    .window_hit(window_hit)
  );

  // CONTROL
  assign remaining_any = |remaining;
  assign round_end = phase == 4'd0 && (!remaining_any || round == 4'(MAX_SUPERCLUSTERS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 4'd0;
      round <= 4'd0;
      remaining <= '0;
      absorb_valid <= 1'b0;
      absorb_end <= 1'b0;
      sc_overflow <= 1'b0;
    end else begin
      absorb_valid <= active && phase == ABSORB_PHASE;
      absorb_end <= active && round_end;
      if (start) begin
        active <= 1'b1;
        phase <= 4'd0;
        round <= 4'd0;
        remaining <= start_present;
        sc_overflow <= 1'b0;
      end else if (active) begin
        if (round_end) begin
          active <= 1'b0;
          sc_overflow <= remaining_any;
        end else if (phase == ABSORB_PHASE) begin
          phase <= 4'd0;
          round <= round + 4'd1;
          remaining <= remaining & ~window_hit;
        end else begin
          phase <= phase + 4'd1;
        end
      end
    end
  end

  assign sc_count = round;

  // ABSORBED SET
  always_ff @(posedge clk) begin
    absorbed <= remaining & window_hit;
    absorb_eta <= seed_eta;
    absorb_phi <= seed_phi;
  end

endmodule
