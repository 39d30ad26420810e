// Event numbers as 324-cycle slots counted from the first sof after reset.
module top_slot_counter
  import supercluster_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic [7:0] slot
);

  localparam logic [8:0] HALF_PERIOD = 9'(EVENT_PERIOD / 2);
  localparam logic [8:0] LAST_PHASE = 9'(EVENT_PERIOD - 1);

  logic       running;
  logic [8:0] phase;
  logic [7:0] count;

  // Rounding to the nearest slot is done by starting the phase half a period in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= '0;
      count <= '0;
    end else if (!running) begin
      if (start) begin
        running <= 1'b1;
        phase <= HALF_PERIOD + 9'd1;
      end
    end else if (phase == LAST_PHASE) begin
      phase <= '0;
      count <= count + 8'd1;
    end else begin
      phase <= phase + 9'd1;
    end
  end

  assign slot = running ? count : 8'd0;

endmodule
