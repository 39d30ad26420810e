// Tower words in each tile's local order, and the event release to the tiles and the merger.
module top_feed
  import supercluster_pkg::*;
#(
  parameter int STAGES = 1   // register stages between the reorder and the tile pins
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [127:0]       word_data,
  input  logic               event_write,
  input  logic [1:0]         event_tile,
  input  logic [5:0]         event_row,
  input  logic               event_half,
  input  logic               event_reverse,
  input  logic               event_complete,
  input  logic [7:0]         complete_event,
  input  logic [9:0]         seed_threshold,
  input  logic [9:0]         neighbour_threshold,
  input  logic               mask_enable,

  output logic [3:0]         feed_valid,
  output logic [3:0][5:0]    feed_row,
  output logic [3:0]         feed_half,
  output logic [3:0][127:0]  feed_data,
  output logic [3:0]         feed_done,
  output logic [3:0][7:0]    feed_event,
  output logic [3:0][9:0]    feed_seed_threshold,
  output logic [3:0][9:0]    feed_neighbour_threshold,
  output logic               cfg_event_valid,
  output logic [7:0]         cfg_event
);

  logic [127:0] reordered;

  logic [3:0]         valid_stage [STAGES+1];
  logic [3:0][5:0]    row_stage [STAGES+1];
  logic [3:0]         half_stage [STAGES+1];
  logic [3:0][127:0]  data_stage [STAGES+1];
  logic [3:0]         done_stage [STAGES+1];
  logic [3:0][7:0]    event_stage [STAGES+1];
  logic [3:0][9:0]    seed_stage [STAGES+1];
  logic [3:0][9:0]    neighbour_stage [STAGES+1];

  // REORDER
  // Tiles 1 and 3 see eta mirrored, so the eight towers of their words are reversed.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      reordered[16*i +: 16] = event_reverse ? word_data[16*(7-i) +: 16] : word_data[16*i +: 16];
    end
  end

  // STAGE INPUT
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      valid_stage[0][t] = event_write & (event_tile == 2'(t));
      row_stage[0][t] = event_row;
      half_stage[0][t] = event_half;
      data_stage[0][t] = reordered;
      done_stage[0][t] = event_complete;
      event_stage[0][t] = complete_event;
      seed_stage[0][t] = seed_threshold;
      neighbour_stage[0][t] = neighbour_threshold;
    end
  end

  // TILE REGISTERS
  // The done pulse comes a cycle after word 287, so it follows the last write at every tile.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_stage[s+1] <= '0;
        done_stage[s+1] <= '0;
      end else begin
        valid_stage[s+1] <= valid_stage[s];
        done_stage[s+1] <= done_stage[s];
      end
    end

    always_ff @(posedge clk) begin
      row_stage[s+1] <= row_stage[s];
      half_stage[s+1] <= half_stage[s];
      data_stage[s+1] <= data_stage[s];
      event_stage[s+1] <= event_stage[s];
      seed_stage[s+1] <= seed_stage[s];
      neighbour_stage[s+1] <= neighbour_stage[s];
    end
  end

  assign feed_valid = valid_stage[STAGES];
  assign feed_row = row_stage[STAGES];
  assign feed_half = half_stage[STAGES];
  assign feed_done = done_stage[STAGES];
  assign feed_event = event_stage[STAGES];
  assign feed_seed_threshold = seed_stage[STAGES];
  assign feed_neighbour_threshold = neighbour_stage[STAGES];

  // TOWER MASK
  // The gates follow the tile registers. A write of mask_enable whose payload word is at the pins in the cycle before
  // an sof reaches the register in the cycle in which word 0 reaches the tile registers, a cycle after word 0 has left
  // the reorder stage.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 8; i++) begin
        feed_data[t][16*i +: 16] = data_stage[STAGES][t][16*i +: 16];
        if (mask_enable && data_stage[STAGES][t][16*i+15]) begin
          feed_data[t][16*i +: ET_BITS] = '0;
        end
      end
    end
  end

  // MERGER RELEASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_event_valid <= 1'b0;
    end else begin
      cfg_event_valid <= event_complete;
    end
  end

  always_ff @(posedge clk) begin
    cfg_event <= complete_event;
  end

endmodule
