// ET sum and count of the clusters absorbed in a round.
module merger_sum
  import supercluster_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              in_valid,
  input  logic                              in_end,
  input  logic [CLUSTERS-1:0]               absorbed,
  input  logic [CLUSTERS-1:0][SUM_BITS-1:0] record_et,
  input  logic [4:0]                        in_eta,
  input  logic [6:0]                        in_phi,
  output logic                              raw_valid,
  output logic                              raw_end,
  output logic [SUM_BITS-1:0]               raw_et,
  output logic [6:0]                        raw_size,
  output logic [4:0]                        raw_eta,
  output logic [6:0]                        raw_phi
);

  // Every event's total fits in SUM_BITS, so the sum is exact modulo 2^SUM_BITS.
  localparam int STAGES = 3;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_end;
  logic [STAGES-1:0][4:0] stage_eta;
  logic [STAGES-1:0][6:0] stage_phi;

  // ET ROWS
  logic [CLUSTERS-1:0][SUM_BITS-1:0] masked_et;

  for (genvar id = 0; id < CLUSTERS; id++) begin : g_mask
    assign masked_et[id] = absorbed[id] ? record_et[id] : '0;
  end

  // CARRY-SAVE STAGES
  wire [CLUSTERS-1:0][SUM_BITS-1:0] rows_1;
  wire [CLUSTERS-1:0][SUM_BITS-1:0] rows_2;
  wire [CLUSTERS-1:0][SUM_BITS-1:0] rows_3;

  merger_carry_save #(.WIDTH(SUM_BITS), .ROWS(CLUSTERS), .FIRST(0), .LAST(3)) u_stage_1 (
    .clk(clk),
    .in_rows(masked_et),
    .out_rows(rows_1)
  );

  merger_carry_save #(.WIDTH(SUM_BITS), .ROWS(CLUSTERS), .FIRST(3), .LAST(6)) u_stage_2 (
    .clk(clk),
    .in_rows(rows_1),
    .out_rows(rows_2)
  );

  merger_carry_save #(.WIDTH(SUM_BITS), .ROWS(CLUSTERS), .FIRST(6), .LAST(9)) u_stage_3 (
    .clk(clk),
    .in_rows(rows_2),
    .out_rows(rows_3)
  );

  // COUNT
  logic [15:0][2:0] count_4;
  logic [3:0][4:0]  count_16;
  logic [6:0]       count_64;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      count_4[g] <= 3'(absorbed[4*g]) + 3'(absorbed[4*g+1]) + 3'(absorbed[4*g+2]) + 3'(absorbed[4*g+3]);
    end
    for (int g = 0; g < 4; g++) begin
      count_16[g] <= 5'(count_4[4*g]) + 5'(count_4[4*g+1]) + 5'(count_4[4*g+2]) + 5'(count_4[4*g+3]);
    end
    count_64 <= 7'(count_16[0]) + 7'(count_16[1]) + 7'(count_16[2]) + 7'(count_16[3]);
  end

  // PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_end <= '0;
      raw_valid <= 1'b0;
      raw_end <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
      stage_end <= {stage_end[STAGES-2:0], in_end};
      raw_valid <= stage_valid[STAGES-1];
      raw_end <= stage_end[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_eta <= {stage_eta[STAGES-2:0], in_eta};
    stage_phi <= {stage_phi[STAGES-2:0], in_phi};
    raw_eta <= stage_eta[STAGES-1];
    raw_phi <= stage_phi[STAGES-1];
    raw_size <= count_64;
    raw_et <= rows_3[0] + rows_3[1] + rows_3[2];
  end

endmodule
