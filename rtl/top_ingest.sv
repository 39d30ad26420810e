// Tower pin registers and event framing.
module top_ingest
  import supercluster_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sb_ready,
  input  logic         tower_valid,
  input  logic         tower_sof,
  input  logic [127:0] tower_data,

  output logic [127:0] word_data,
  output logic         packet_word,      // valid word outside an event
  output logic         event_write,      // event word for the tiles
  output logic         flagged_write,    // registered: an event word with bit 15 set in a tower
  output logic [1:0]   event_tile,
  output logic [5:0]   event_row,
  output logic         event_half,
  output logic         event_reverse,
  output logic         event_start,
  output logic         event_accept,     // word 287 of an accepted event
  output logic         event_framing,    // short, cut or too close
  output logic         event_complete,   // registered accept
  output logic [7:0]   complete_event
);

  localparam logic [8:0] SPACING_DONE = 9'(EVENT_PERIOD);
  localparam logic [8:0] SPACING_AT_END = 9'(EVENT_WORDS);
  localparam logic [5:0] MIDDLE_ROW = 6'(TILE_ROWS - 1);

  logic       word_valid;
  logic       word_sof;
  logic       in_event;
  logic [1:0] block;           // next word mod 4
  logic       upper;           // next word in phi 36 to 71
  logic [5:0] row;             // local row of the next word
  logic [8:0] since_accept;    // cycles since the last accepted sof, saturating
  logic       spacing_ok;
  logic [7:0] event_number;
  logic [7:0] slot;
  logic       spaced;
  logic       continue_word;
  logic       last_word;
  logic [7:0] tower_flags;     // bit 15 of each tower of the registered word
  logic       word_written;    // the last word went to the tiles
  logic       word_flagged;    // the last word had bit 15 set in a tower

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= tower_valid & sb_ready;
    end
  end

  always_ff @(posedge clk) begin
    word_sof <= tower_sof;
    word_data <= tower_data;
  end

  // WORD CLASSES
  // An event that starts too close to the last accepted one is never written to the tiles. It will be discarded,
  // and its word 0 could otherwise meet the previous event's done pulse at the tiles.
  assign spaced = since_accept == SPACING_DONE;
  assign event_start = word_valid & word_sof;
  assign continue_word = word_valid & ~word_sof & in_event;
  assign event_write = (event_start & spaced) | (continue_word & spacing_ok);
  assign packet_word = word_valid & ~word_sof & ~in_event;
  assign last_word = continue_word & (block == 2'd3) & upper & (row == 6'd0);
  assign event_accept = last_word & spacing_ok;

  // FLAGGED TOWERS
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tower_flags[i] = word_data[16*i+15];
    end
  end

  always_ff @(posedge clk) begin
    word_written <= event_write;
    word_flagged <= |tower_flags;
  end

  assign flagged_write = word_written & word_flagged;
  assign event_framing = (in_event & ~word_valid) | (in_event & event_start) | (last_word & ~spacing_ok);

  // TILE ORDER OF THIS WORD
  assign event_tile = event_start ? 2'd0 : {upper, block[1]};
  assign event_row = event_start ? 6'd0 : row;
  assign event_half = event_start ? 1'b0 : (block[0] ^ block[1]);
  assign event_reverse = event_start ? 1'b0 : block[1];

  // WORD POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_event <= 1'b0;
      block <= '0;
      upper <= 1'b0;
      row <= '0;
    end else if (event_start) begin
      in_event <= 1'b1;
      block <= 2'd1;
      upper <= 1'b0;
      row <= '0;
    end else if (continue_word) begin
      in_event <= ~last_word;
      block <= block + 2'd1;
      if (block == 2'd3) begin
        if (!upper && row == MIDDLE_ROW) begin
          upper <= 1'b1;
        end else if (upper) begin
          row <= row - 6'd1;
        end else begin
          row <= row + 6'd1;
        end
      end
    end else begin
      in_event <= 1'b0;
    end
  end

  // SPACING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_accept <= SPACING_DONE;
      spacing_ok <= 1'b0;
    end else begin
      if (event_accept) begin
        since_accept <= SPACING_AT_END;
      end else if (since_accept != SPACING_DONE) begin
        since_accept <= since_accept + 9'd1;
      end
      if (event_start) begin
        spacing_ok <= spaced;
      end
    end
  end

  // EVENT NUMBER
  top_slot_counter u_slot_counter (
    .clk(clk),
    .rst_n(rst_n),
    .start(event_start),
    .slot(slot)
  );

  always_ff @(posedge clk) begin
    if (event_start) begin
      event_number <= slot;
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_complete <= 1'b0;
    end else begin
      event_complete <= event_accept;
    end
  end

  always_ff @(posedge clk) begin
    complete_event <= event_number;
  end

endmodule
