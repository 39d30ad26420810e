// One registered level of the seed maximum: the larger ET of each pair, the higher id on a tie.
module merger_seed_level
  import supercluster_pkg::*;
#(
  parameter int NODES = 32
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [2*NODES-1:0]               in_valid,
  input  logic [2*NODES-1:0][SUM_BITS-1:0] in_et,
  input  logic [2*NODES-1:0][2:0]          in_et_bin,
  input  logic [2*NODES-1:0][4:0]          in_eta,
  input  logic [2*NODES-1:0][6:0]          in_phi,
  output logic [NODES-1:0]                 out_valid,
  output logic [NODES-1:0][SUM_BITS-1:0]   out_et,
  output logic [NODES-1:0][2:0]            out_et_bin,
  output logic [NODES-1:0][4:0]            out_eta,
  output logic [NODES-1:0][6:0]            out_phi
);

  // The right input of a pair always has the higher id.
  logic [NODES-1:0] right_wins;

  for (genvar node = 0; node < NODES; node++) begin : g_node
    assign right_wins[node] = in_valid[2*node+1] && (!in_valid[2*node] || in_et[2*node+1] >= in_et[2*node]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      for (int node = 0; node < NODES; node++) begin
        out_valid[node] <= in_valid[2*node] || in_valid[2*node+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int node = 0; node < NODES; node++) begin
      out_et[node] <= right_wins[node] ? in_et[2*node+1] : in_et[2*node];
      out_et_bin[node] <= right_wins[node] ? in_et_bin[2*node+1] : in_et_bin[2*node];
      out_eta[node] <= right_wins[node] ? in_eta[2*node+1] : in_eta[2*node];
      out_phi[node] <= right_wins[node] ? in_phi[2*node+1] : in_phi[2*node];
    end
  end

endmodule
