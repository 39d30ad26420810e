// Pipelined maximum over the unabsorbed clusters, which gives the round's seed.
module merger_seed_select
  import supercluster_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [CLUSTERS-1:0]               remaining,
  input  logic [CLUSTERS-1:0][SUM_BITS-1:0] record_et,
  input  logic [CLUSTERS-1:0][2:0]          record_et_bin,
  input  logic [CLUSTERS-1:0][4:0]          record_eta,
  input  logic [CLUSTERS-1:0][6:0]          record_phi,
  output logic [2:0]                        seed_et_bin,
  output logic [4:0]                        seed_eta,
  output logic [6:0]                        seed_phi
);

  // LEVELS 1 TO 5
  logic [31:0]                 valid_1;
  logic [31:0][SUM_BITS-1:0]   et_1;
  logic [31:0][2:0]            et_bin_1;
  logic [31:0][4:0]            eta_1;
  logic [31:0][6:0]            phi_1;

  merger_seed_level #(.NODES(32)) u_level_1 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(remaining),
    .in_et(record_et),
    .in_et_bin(record_et_bin),
    .in_eta(record_eta),
    .in_phi(record_phi),
    .out_valid(valid_1),
    .out_et(et_1),
    .out_et_bin(et_bin_1),
    .out_eta(eta_1),
    .out_phi(phi_1)
  );

  logic [15:0]                 valid_2;
  logic [15:0][SUM_BITS-1:0]   et_2;
  logic [15:0][2:0]            et_bin_2;
  logic [15:0][4:0]            eta_2;
  logic [15:0][6:0]            phi_2;

  merger_seed_level #(.NODES(16)) u_level_2 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid_1),
    .in_et(et_1),
    .in_et_bin(et_bin_1),
    .in_eta(eta_1),
    .in_phi(phi_1),
    .out_valid(valid_2),
    .out_et(et_2),
    .out_et_bin(et_bin_2),
    .out_eta(eta_2),
    .out_phi(phi_2)
  );

  logic [7:0]                  valid_3;
  logic [7:0][SUM_BITS-1:0]    et_3;
  logic [7:0][2:0]             et_bin_3;
  logic [7:0][4:0]             eta_3;
  logic [7:0][6:0]             phi_3;

  merger_seed_level #(.NODES(8)) u_level_3 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid_2),
    .in_et(et_2),
    .in_et_bin(et_bin_2),
    .in_eta(eta_2),
    .in_phi(phi_2),
    .out_valid(valid_3),
    .out_et(et_3),
    .out_et_bin(et_bin_3),
    .out_eta(eta_3),
    .out_phi(phi_3)
  );

  logic [3:0]                  valid_4;
  logic [3:0][SUM_BITS-1:0]    et_4;
  logic [3:0][2:0]             et_bin_4;
  logic [3:0][4:0]             eta_4;
  logic [3:0][6:0]             phi_4;

  merger_seed_level #(.NODES(4)) u_level_4 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid_3),
    .in_et(et_3),
    .in_et_bin(et_bin_3),
    .in_eta(eta_3),
    .in_phi(phi_3),
    .out_valid(valid_4),
    .out_et(et_4),
    .out_et_bin(et_bin_4),
    .out_eta(eta_4),
    .out_phi(phi_4)
  );

  logic [1:0]                  valid_5;
  logic [1:0][SUM_BITS-1:0]    et_5;
  logic [1:0][2:0]             et_bin_5;
  logic [1:0][4:0]             eta_5;
  logic [1:0][6:0]             phi_5;

  merger_seed_level #(.NODES(2)) u_level_5 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid_4),
    .in_et(et_4),
    .in_et_bin(et_bin_4),
    .in_eta(eta_4),
    .in_phi(phi_4),
    .out_valid(valid_5),
    .out_et(et_5),
    .out_et_bin(et_bin_5),
    .out_eta(eta_5),
    .out_phi(phi_5)
  );

  // LEVEL 6
  // Only the seed's window address and position go on, so the last level keeps no ET and no valid bit.
  logic right_wins;

  assign right_wins = valid_5[1] && (!valid_5[0] || et_5[1] >= et_5[0]);

  always_ff @(posedge clk) begin
    seed_et_bin <= right_wins ? et_bin_5[1] : et_bin_5[0];
    seed_eta <= right_wins ? eta_5[1] : eta_5[0];
    seed_phi <= right_wins ? phi_5[1] : phi_5[0];
  end

endmodule
