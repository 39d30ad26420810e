// Supercluster stream with readback words in the free cycles.
module top_output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_valid,
  input  logic        out_last,
  input  logic [62:0] out_data,
  input  logic        readback_valid,
  input  logic [63:0] readback_word,

  output logic        readback_taken,
  output logic [2:0]  event_flags,     // seed overflow, supercluster overflow, sweep limit
  output logic        sc_valid,
  output logic        sc_last,
  output logic        sc_readback,
  output logic [63:0] sc_data
);

  logic        merger_valid;
  logic        merger_last;
  logic [62:0] merger_data;
  logic        trailer;

  // MERGER REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merger_valid <= 1'b0;
    end else begin
      merger_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    merger_last <= out_last;
    merger_data <= out_data;
  end

  // OUTPUT REGISTERS
  // An event's words come in consecutive cycles, so a readback word taken only when no merger word is held never
  // splits them.
  assign readback_taken = readback_valid & ~merger_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_valid <= 1'b0;
      sc_last <= 1'b0;
      sc_readback <= 1'b0;
    end else begin
      sc_valid <= merger_valid | readback_valid;
      sc_last <= merger_valid & merger_last;
      sc_readback <= readback_taken;
    end
  end

  // Bit 63 is zero in every word format.
  always_ff @(posedge clk) begin
    sc_data[62:0] <= merger_valid ? merger_data : readback_word[62:0];
  end

  assign sc_data[63] = 1'b0;

  // TRAILER FLAGS
  assign trailer = sc_valid & sc_last;
  assign event_flags = trailer ? {sc_data[15], sc_data[12], sc_data[13]} : 3'd0;

endmodule
