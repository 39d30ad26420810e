// Insertion sort of the event's superclusters by calibrated ET, highest first and in round order on a tie.
module merger_sort
  import supercluster_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_end,
  input  logic [62:0] in_word,
  output logic        done,
  input  logic [3:0]  read_index,
  output logic [62:0] read_word
);

  // Words are kept in the output format, with the calibrated ET in the low bits.
  localparam int ENTRIES = MAX_SUPERCLUSTERS;

  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][62:0]  entries;

  // PLACE
  // An entry moves down when the new word is larger, so an equal word stays ahead of it.
  logic [ENTRIES-1:0] lower;
  logic [ENTRIES-1:0] lower_q;
  logic [62:0]        word_q;
  logic               insert;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_compare
    assign lower[entry] = !entry_valid[entry] || entries[entry][SUM_BITS-1:0] < in_word[SUM_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert <= 1'b0;
      done <= 1'b0;
    end else begin
      insert <= in_valid;
      done <= in_end;
    end
  end

  always_ff @(posedge clk) begin
    lower_q <= lower;
    word_q <= in_word;
  end

  // INSERT
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic [62:0] entry_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(insert && lower_q[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    if (entry == 0) begin : g_first
      always_ff @(posedge entry_clk) begin
        entry_q <= word_q;
      end
    end else begin : g_next
      always_ff @(posedge entry_clk) begin
        entry_q <= lower_q[entry-1] ? entries[entry-1] : word_q;
      end
    end

    assign entries[entry] = entry_q;
  end

  // Every insert adds one word, and the valid entries stay a prefix of the list.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (clear) begin
      entry_valid <= '0;
    end else if (insert) begin
      entry_valid <= {entry_valid[ENTRIES-2:0], 1'b1};
    end
  end

  // READ
  // The index runs one past the last entry for the trailer, so the list is padded to 16 words.
  logic [15:0][62:0] padded;

  assign padded = {{(16-ENTRIES){63'd0}}, entries};
  assign read_word = padded[read_index];

endmodule
