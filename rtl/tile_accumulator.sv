// Cluster ET accumulator of a tile, with partial slots returned to the owning tiles.
module tile_accumulator
  import supercluster_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           tile_index,
  input  logic                 start,
  input  logic                 row_valid,
  input  logic [16*16-1:0]     row_labels,
  input  logic [16*10-1:0]     row_et,
  input  logic                 rows_done,
  output logic [2:0]           partial_valid_out,
  output logic [3*26-1:0]      partial_data_out,
  input  logic [2:0]           partial_valid_in,
  input  logic [3*26-1:0]      partial_data_in,
  output logic                 done,
  output logic [16*22-1:0]     sums,
  output logic                 partial_overflow
);

  parameter int LINK_LATENCY = 2;  // cycles from partial_valid_out to the neighbour's partial_valid_in

  localparam int COLUMNS = TILE_COLUMNS;
  localparam int SLOTS = SEEDS_PER_TILE;
  localparam int QUAD = 4;
  localparam int INDEX_BITS = $clog2(SLOTS);
  localparam int QUAD_SUM_BITS = ET_BITS + $clog2(QUAD);
  localparam int RECORD_BITS = INDEX_BITS + SUM_BITS;
  localparam int LINKS = 3;

  // Cycles from row_valid to the updated sum, and from a received record to the
  // updated sum.
  localparam int ROW_LATENCY = 5;
  localparam int RECORD_LATENCY = 3;

  // Cycle counts after rows_done. The first return cycle follows the last row's
  // update, and done follows the last neighbour record sent in return cycle 15.
  localparam int RETURN_START = ROW_LATENCY;
  localparam int DONE_OFFSET = RETURN_START + SLOTS - 1 + LINK_LATENCY + RECORD_LATENCY;
  localparam int COUNT_BITS = $clog2(DONE_OFFSET + 1);

  // START
  // The clear reaches every sum and so is registered once before its fan-out.
  logic                            clear;

  always_ff @(posedge clk) begin
    if (!rst_n)
      clear <= 1'b0;
    else
      clear <= start;
  end

  // INPUT REGISTERS
  logic                            in_valid;
  logic [COLUMNS*LABEL_BITS-1:0]   in_labels;
  logic [COLUMNS*ET_BITS-1:0]      in_et;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= row_valid;
  end

  always_ff @(posedge clk) begin
    in_labels <= row_labels;
    in_et <= row_et;
  end

  // LABEL DECODE
  logic [COLUMNS-1:0]              column_present;
  logic [COLUMNS-1:0]              column_own;
  logic [COLUMNS-1:0]              column_foreign;
  logic [COLUMNS-1:0][1:0]         column_tile;
  logic [COLUMNS-1:0][INDEX_BITS-1:0] column_index;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      logic [LABEL_BITS-1:0] label;
      label = in_labels[LABEL_BITS*c +: LABEL_BITS];
      column_present[c] = |label;
      column_tile[c] = label[INDEX_BITS +: 2];
      column_index[c] = label[INDEX_BITS-1:0];
      column_own[c] = column_present[c] && (column_tile[c] == tile_index);
      column_foreign[c] = column_present[c] && (column_tile[c] != tile_index);
    end
  end

  // SAME LABEL WITHIN A QUAD
  // The ET of one label is summed over each group of four columns ahead of the
  // slots, and a slot selects only the first column of a label in each group.
  // This gives every slot four terms instead of sixteen.
  logic [COLUMNS-1:0][QUAD-1:0]    quad_same;   // a later column of the quad has this label
  logic [COLUMNS-1:0]              quad_first;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      quad_same[c] = '0;
      quad_first[c] = 1'b1;
    end
    for (int c = 0; c < COLUMNS; c++) begin
      for (int k = 0; k < QUAD; k++) begin
        int other;
        other = c - c % QUAD + k;
        if (other > c)
          quad_same[c][k] = column_present[c]
                         && column_present[other]
                         && (column_tile[c] == column_tile[other])
                         && (column_index[c] == column_index[other]);
        if (other < c && quad_same[other][c % QUAD])
          quad_first[c] = 1'b0;
      end
    end
  end

  // FIRST FOREIGN TILE PER INDEX
  // A balanced tree picks the lowest column, so the depth stays at four muxes.
  logic [SLOTS-1:0]                row_foreign;
  logic [SLOTS-1:0][1:0]           row_first_tile;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [15:0]      hit1;
      logic [15:0][1:0] tile1;
      logic [7:0]       hit2;
      logic [7:0][1:0]  tile2;
      logic [3:0]       hit3;
      logic [3:0][1:0]  tile3;
      logic [1:0]       hit4;
      logic [1:0][1:0]  tile4;
      for (int c = 0; c < COLUMNS; c++) begin
        hit1[c] = column_foreign[c] && (column_index[c] == INDEX_BITS'(i));
        tile1[c] = column_tile[c];
      end
      for (int k = 0; k < 8; k++) begin
        hit2[k] = hit1[2*k] | hit1[2*k+1];
        tile2[k] = hit1[2*k] ? tile1[2*k] : tile1[2*k+1];
      end
      for (int k = 0; k < 4; k++) begin
        hit3[k] = hit2[2*k] | hit2[2*k+1];
        tile3[k] = hit2[2*k] ? tile2[2*k] : tile2[2*k+1];
      end
      for (int k = 0; k < 2; k++) begin
        hit4[k] = hit3[2*k] | hit3[2*k+1];
        tile4[k] = hit3[2*k] ? tile3[2*k] : tile3[2*k+1];
      end
      row_foreign[i] = hit4[0] | hit4[1];
      row_first_tile[i] = hit4[0] ? tile4[0] : tile4[1];
    end
  end

  // DECODE REGISTERS
  logic                            decode_valid;
  logic [COLUMNS*ET_BITS-1:0]      decode_et;
  logic [COLUMNS-1:0]              decode_own;
  logic [COLUMNS-1:0]              decode_foreign;
  logic [COLUMNS-1:0][1:0]         decode_tile;
  logic [COLUMNS-1:0][INDEX_BITS-1:0] decode_index;
  logic [COLUMNS-1:0][QUAD-1:0]    decode_quad_same;
  logic [COLUMNS-1:0]              decode_quad_first;
  logic [SLOTS-1:0]                decode_row_foreign;
  logic [SLOTS-1:0][1:0]           decode_first_tile;

  always_ff @(posedge clk) begin
    if (!rst_n)
      decode_valid <= 1'b0;
    else
      decode_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    decode_et <= in_et;
    decode_own <= column_own;
    decode_foreign <= column_foreign;
    decode_tile <= column_tile;
    decode_index <= column_index;
    decode_quad_same <= quad_same;
    decode_quad_first <= quad_first;
    decode_row_foreign <= row_foreign;
    decode_first_tile <= row_first_tile;
  end

  // PARTIAL BINDING
  // A slot bound by an earlier row keeps its tile. Otherwise the row's first
  // foreign tower binds it, and the same row already adds to it.
  logic [SLOTS-1:0]                bound;
  logic [SLOTS-1:0][1:0]           bound_tile;
  logic [SLOTS-1:0][1:0]           owner_tile;

  always_comb begin
    for (int i = 0; i < SLOTS; i++)
      owner_tile[i] = bound[i] ? bound_tile[i] : decode_first_tile[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      bound <= '0;
    else if (decode_valid)
      bound <= bound | decode_row_foreign;
  end

  always_ff @(posedge clk) begin
    if (decode_valid)
      bound_tile <= owner_tile;
  end

  // COLUMN SELECTION
  logic [COLUMNS-1:0]              column_partial;
  logic [COLUMNS-1:0]              column_dropped;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      logic owner_match;
      owner_match = decode_tile[c] == owner_tile[decode_index[c]];
      column_partial[c] = decode_foreign[c] && owner_match;
      column_dropped[c] = decode_foreign[c] && !owner_match;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      partial_overflow <= 1'b0;
    else if (decode_valid && |column_dropped)
      partial_overflow <= 1'b1;
  end

  // QUAD SUMS
  logic [COLUMNS-1:0][QUAD_SUM_BITS-1:0] quad_sum;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      quad_sum[c] = QUAD_SUM_BITS'(decode_et[ET_BITS*c +: ET_BITS]);
      for (int k = 0; k < QUAD; k++)
        if (decode_quad_same[c][k])
          quad_sum[c] = quad_sum[c] + QUAD_SUM_BITS'(decode_et[ET_BITS*(c - c % QUAD + k) +: ET_BITS]);
    end
  end

  // SELECTION REGISTERS
  logic [COLUMNS-1:0]              select_own;
  logic [COLUMNS-1:0]              select_partial;
  logic [COLUMNS-1:0][INDEX_BITS-1:0] select_index;
  logic [COLUMNS*QUAD_SUM_BITS-1:0] select_quad_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_own <= '0;
      select_partial <= '0;
    end else begin
      select_own <= decode_valid ? decode_own & decode_quad_first : '0;
      select_partial <= decode_valid ? column_partial & decode_quad_first : '0;
    end
  end

  always_ff @(posedge clk) begin
    select_index <= decode_index;
    select_quad_sum <= quad_sum;
  end

  // SLOT MASKS
  logic [SLOTS-1:0][COLUMNS-1:0]   own_mask;
  logic [SLOTS-1:0][COLUMNS-1:0]   partial_mask;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        logic index_match;
        index_match = select_index[c] == INDEX_BITS'(i);
        own_mask[i][c] = select_own[c] && index_match;
        partial_mask[i][c] = select_partial[c] && index_match;
      end
    end
  end

  // RECORD INPUT REGISTERS
  // Links that carry the same index are compared ahead of the register to keep
  // the merge adders in one cycle.
  logic [LINKS-1:0]                record_valid;
  logic [LINKS-1:0][INDEX_BITS-1:0] record_index;
  logic [LINKS-1:0][SUM_BITS-1:0]  record_sum;
  logic                            same_01;
  logic                            same_02;
  logic                            same_12;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      same_01 <= 1'b0;
      same_02 <= 1'b0;
      same_12 <= 1'b0;
    end else begin
      record_valid <= partial_valid_in;
      same_01 <= partial_valid_in[0] && partial_valid_in[1]
              && (partial_data_in[SUM_BITS +: INDEX_BITS] == partial_data_in[RECORD_BITS + SUM_BITS +: INDEX_BITS]);
      same_02 <= partial_valid_in[0] && partial_valid_in[2]
              && (partial_data_in[SUM_BITS +: INDEX_BITS] == partial_data_in[2*RECORD_BITS + SUM_BITS +: INDEX_BITS]);
      same_12 <= partial_valid_in[1] && partial_valid_in[2]
              && (partial_data_in[RECORD_BITS + SUM_BITS +: INDEX_BITS] == partial_data_in[2*RECORD_BITS + SUM_BITS +: INDEX_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      record_index[k] <= partial_data_in[RECORD_BITS*k + SUM_BITS +: INDEX_BITS];
      record_sum[k] <= partial_data_in[RECORD_BITS*k +: SUM_BITS];
    end
  end

  // RECORD MERGE
  // Records of one index are summed into the lowest link that carries it, so each
  // own slot takes at most one merged record a cycle.
  logic [LINKS-1:0]                merged_valid;
  logic [LINKS-1:0][SUM_BITS-1:0]  merged_sum;

  always_comb begin
    merged_valid[0] = record_valid[0];
    merged_valid[1] = record_valid[1] && !same_01;
    merged_valid[2] = record_valid[2] && !same_02 && !same_12;

    merged_sum[0] = record_sum[0]
                  + (same_01 ? record_sum[1] : '0)
                  + (same_02 ? record_sum[2] : '0);
    merged_sum[1] = record_sum[1] + (same_12 ? record_sum[2] : '0);
    merged_sum[2] = record_sum[2];
  end

  // MERGED RECORD REGISTERS
  logic [LINKS-1:0][SLOTS-1:0]     merged_select;
  logic [LINKS-1:0][SUM_BITS-1:0]  merged_record;

  always_ff @(posedge clk) begin
    if (!rst_n)
      merged_select <= '0;
    else
      for (int k = 0; k < LINKS; k++)
        for (int i = 0; i < SLOTS; i++)
          merged_select[k][i] <= merged_valid[k] && (record_index[k] == INDEX_BITS'(i));
  end

  always_ff @(posedge clk) begin
    merged_record <= merged_sum;
  end

  logic [SLOTS-1:0][SUM_BITS-1:0]  record_operand;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      record_operand[i] = '0;
      for (int k = 0; k < LINKS; k++)
        if (merged_select[k][i])
          record_operand[i] = record_operand[i] | merged_record[k];
    end
  end

  // SLOTS
  logic [SLOTS-1:0][SUM_BITS-1:0]  own_sum;
  logic [SLOTS-1:0][SUM_BITS-1:0]  partial_sum;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    tile_accumulator_slot #(.QUAD_SUM_BITS(QUAD_SUM_BITS)) u_own (
      .clk(clk),
      .clear(clear),
      .select(own_mask[i]),
      .quad_sum(select_quad_sum),
      .operand(record_operand[i]),
      .sum(own_sum[i])
    );

    tile_accumulator_slot #(.QUAD_SUM_BITS(QUAD_SUM_BITS)) u_partial (
      .clk(clk),
      .clear(clear),
      .select(partial_mask[i]),
      .quad_sum(select_quad_sum),
      .operand('0),
      .sum(partial_sum[i])
    );
  end

  assign sums = own_sum;

  // RETURN SEQUENCE
  // The count runs for a fixed number of cycles from rows_done, so that all four
  // tiles send and finish in the same cycles whatever their data.
  logic                            running;
  logic [COUNT_BITS-1:0]           count;
  logic                            sending;
  logic [INDEX_BITS-1:0]           send_index;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      running <= 1'b0;
      count <= '0;
    end else if (rows_done) begin
      running <= 1'b1;
      count <= COUNT_BITS'(1);
    end else if (running) begin
      count <= count + 1'b1;
      if (count == COUNT_BITS'(DONE_OFFSET - 1))
        running <= 1'b0;
    end
  end

  assign sending = running
                && (count >= COUNT_BITS'(RETURN_START - 1))
                && (count < COUNT_BITS'(RETURN_START - 1 + SLOTS));
  assign send_index = INDEX_BITS'(count - COUNT_BITS'(RETURN_START - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      done <= 1'b0;
    else
      done <= running && (count == COUNT_BITS'(DONE_OFFSET - 1));
  end

  // RETURN RECORDS
  // Every link carries the same record, and only the owner's link is marked valid.
  logic [1:0]                      send_link;
  logic [RECORD_BITS-1:0]          send_record;

  assign send_link = bound_tile[send_index] ^ tile_index;

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      partial_valid_out <= '0;
    else
      for (int k = 0; k < LINKS; k++)
        partial_valid_out[k] <= sending && bound[send_index] && (send_link == 2'(k + 1));
  end

  always_ff @(posedge clk) begin
    send_record <= {send_index, partial_sum[send_index]};
  end

  assign partial_data_out = {LINKS{send_record}};

endmodule
