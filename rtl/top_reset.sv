// Reset pipeline of equal depth to every partition and to the top's own logic.
module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] tile_rst_n,
  output logic       merger_rst_n,
  output logic       core_rst_n,
  output logic       sb_ready
);

  logic [1:0] pin_rst_n;
  logic       fanout_rst_n;

  // PIN STAGES
  always_ff @(posedge clk) begin
    pin_rst_n <= {pin_rst_n[0], rst_n};
  end

  // FAN-OUT
  always_ff @(posedge clk) begin
    tile_rst_n <= {4{pin_rst_n[1]}};
    merger_rst_n <= pin_rst_n[1];
    fanout_rst_n <= pin_rst_n[1];
  end

  // Every partition registers its rst_n once more, so the top's own logic takes one more flop as well.
  always_ff @(posedge clk) begin
    core_rst_n <= fanout_rst_n;
  end

  // READY
  // Ready is low exactly while the top's own logic is held in reset. It has its own flop so that it can sit at its
  // pin.
  always_ff @(posedge clk) begin
    sb_ready <= fanout_rst_n;
  end

endmodule
