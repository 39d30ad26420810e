// Output words of an event, its superclusters in sorted order and then the trailer, without the zero top bit.
module merger_output
  import supercluster_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sort_done,
  input  logic [3:0]  sc_count,
  input  logic        sc_overflow,
  input  logic [7:0]  event_number,
  input  logic [1:0]  event_flags,
  input  logic [3:0]  event_sweeps,
  output logic [3:0]  read_index,
  input  logic [62:0] read_word,
  output logic        word_valid,
  output logic        word_last,
  output logic [62:0] word_data,
  output logic        event_sent
);

  logic        sending;
  logic [62:0] trailer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      read_index <= 4'd0;
    end else if (sort_done) begin
      sending <= 1'b1;
      read_index <= 4'd0;
    end else if (sending) begin
      if (word_last) begin
        sending <= 1'b0;
      end else begin
        read_index <= read_index + 4'd1;
      end
    end
  end

  // Event flags are seed overflow and sweep limit, from bit 0; trailer bit 14 is reserved.
  assign trailer = {43'd0, event_sweeps, event_flags[1], 1'b0, event_flags[0], sc_overflow, sc_count, event_number};

  assign word_valid = sending;
  assign word_last = sending && read_index == sc_count;
  assign word_data = word_last ? trailer : read_word;
  assign event_sent = word_last;

endmodule
