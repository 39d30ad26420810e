// Window bounds around the seed, and the test of every cluster against them.
module merger_absorb
  import supercluster_pkg::*;
(
  input  logic                         clk,
  input  logic [7:0]                   window_entry,
  input  logic [4:0]                   seed_eta,
  input  logic [6:0]                   seed_phi,
  input  logic [CLUSTERS-1:0][4:0]     record_eta,
  input  logic [CLUSTERS-1:0][6:0]     record_phi,
  output logic [CLUSTERS-1:0]          window_hit
);

  // BOUNDS
  logic [3:0] eta_width;
  logic [3:0] phi_width;
  logic [5:0] eta_low_difference;
  logic [5:0] eta_high_sum;
  logic [7:0] phi_low_difference;
  logic [6:0] phi_low_wrapped;
  logic [7:0] phi_high_sum;
  logic [7:0] phi_high_excess;
  logic       phi_high_over;

  assign eta_width = window_entry[3:0];
  assign phi_width = window_entry[7:4];

  assign eta_low_difference = {1'b0, seed_eta} - {2'b00, eta_width};
  assign eta_high_sum = {1'b0, seed_eta} + {2'b00, eta_width};

  // Phi bounds are taken modulo 72, so the window may wrap through phi 0.
  assign phi_low_difference = {1'b0, seed_phi} - {4'd0, phi_width};
  assign phi_low_wrapped = seed_phi + 7'(PHI_TOWERS - phi_width);
  assign phi_high_sum = {1'b0, seed_phi} + {4'd0, phi_width};
  assign phi_high_excess = phi_high_sum - 8'(PHI_TOWERS);
  assign phi_high_over = !phi_high_excess[7];

  logic [4:0] eta_low;
  logic [4:0] eta_high;
  logic [6:0] phi_low;
  logic [6:0] phi_high;
  logic       phi_wrap;

  always_ff @(posedge clk) begin
    eta_low <= eta_low_difference[5] ? 5'd0 : eta_low_difference[4:0];
    eta_high <= eta_high_sum[5] ? 5'd31 : eta_high_sum[4:0];
    phi_low <= phi_low_difference[7] ? phi_low_wrapped : phi_low_difference[6:0];
    phi_high <= phi_high_over ? phi_high_excess[6:0] : phi_high_sum[6:0];
    phi_wrap <= phi_low_difference[7] || phi_high_over;
  end

  // WINDOW TEST
  for (genvar id = 0; id < CLUSTERS; id++) begin : g_cluster
    logic eta_inside;
    logic phi_above_low;
    logic phi_below_high;
    logic phi_inside;

    assign eta_inside = record_eta[id] >= eta_low && record_eta[id] <= eta_high;
    assign phi_above_low = record_phi[id] >= phi_low;
    assign phi_below_high = record_phi[id] <= phi_high;
    assign phi_inside = phi_wrap ? phi_above_low || phi_below_high : phi_above_low && phi_below_high;
    assign window_hit[id] = eta_inside && phi_inside;
  end

endmodule
