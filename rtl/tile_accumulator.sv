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
  output logic [16*22-1:0]     sums
);

  parameter int LINK_LATENCY = 2;  // cycles from partial_valid_out to the neighbour's partial_valid_in

  localparam int COLUMNS = TILE_COLUMNS;
  localparam int SLOTS = SEEDS_PER_TILE;
  localparam int LINKS = 3;
  localparam int GROUP = 8;
  localparam int GROUPS = COLUMNS / GROUP;
  localparam int INDEX_BITS = $clog2(SLOTS);
  localparam int ID_BITS = 2 + INDEX_BITS;
  localparam int GROUP_SUM_BITS = ET_BITS + $clog2(GROUP);
  localparam int RECORD_BITS = INDEX_BITS + SUM_BITS;
  localparam int PARTIAL_BITS = ET_BITS + $clog2(COLUMNS * TILE_ROWS);  // a whole tile at full scale

  // Cycles from row_valid to the updated own sum, and from a received record to
  // the updated own sum.
  localparam int ROW_LATENCY = 5;
  localparam int RECORD_LATENCY = 3;

  // Cycle counts after rows_done. The first return cycle follows the last row's
  // update of the own sums, and done follows the last neighbour record sent in
  // return cycle 15. The partial slots are final two cycles before the first
  // return cycle, which the two readout stages take.
  localparam int RETURN_START = ROW_LATENCY;
  localparam int READ_START = RETURN_START - 2;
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
  // A slot id is {link + 1, index} for a neighbour's label and {0, index} for
  // an own label, so the upper two bits are the label's tile xor tile_index.
  logic [COLUMNS-1:0]              column_present;
  logic [COLUMNS-1:0][ID_BITS-1:0] column_id;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      logic [LABEL_BITS-1:0] label;
      label = in_labels[LABEL_BITS*c +: LABEL_BITS];
      column_present[c] = |label;
      column_id[c] = {label[INDEX_BITS +: 2] ^ tile_index, label[INDEX_BITS-1:0]};
    end
  end

  // SAME LABEL WITHIN A GROUP
  // The ET of one slot is summed over each group of eight columns ahead of the
  // slots, and a slot selects only the first column of its id in each group.
  // This gives every slot two terms instead of sixteen.
  logic [COLUMNS-1:0][GROUP-1:0]   group_same;   // a later column of the group has this id
  logic [COLUMNS-1:0]              group_first;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      group_same[c] = '0;
      group_first[c] = column_present[c];
    end
    for (int c = 0; c < COLUMNS; c++) begin
      for (int k = 0; k < GROUP; k++) begin
        int other;
        other = c - c % GROUP + k;
        if (other > c)
          group_same[c][k] = column_present[c]
                          && column_present[other]
                          && (column_id[c] == column_id[other]);
        if (other < c && group_same[other][c % GROUP])
          group_first[c] = 1'b0;
      end
    end
  end

  // DECODE REGISTERS
  logic                            decode_valid;
  logic [COLUMNS-1:0]              decode_first;
  logic [COLUMNS-1:0][ID_BITS-1:0] decode_id;

  always_ff @(posedge clk) begin
    if (!rst_n)
      decode_valid <= 1'b0;
    else
      decode_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    decode_first <= group_first;
    decode_id <= column_id;
  end

  // GROUP SUMS
  // Column c takes its own ET and, masked, that of every later column of its
  // group with the same id, and registers their sum for the slots. Only later
  // columns are operands, so the last columns of a group have narrower sums.
  logic [COLUMNS-1:0][GROUP_SUM_BITS-1:0] select_group_sum;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int OPERANDS = GROUP - c % GROUP;
    localparam int WIDTH = ET_BITS + $clog2(OPERANDS);

    logic [OPERANDS-1:0][ET_BITS-1:0] operand;
    logic [WIDTH-1:0]                 sum;
    logic [WIDTH-1:0]                 select_sum;

    always_ff @(posedge clk) begin
      for (int k = 0; k < OPERANDS; k++)
        if (k == 0 || group_same[c][c % GROUP + k])
          operand[k] <= in_et[ET_BITS*(c + k) +: ET_BITS];
        else
          operand[k] <= '0;
    end

    always_comb begin
      sum = '0;
      for (int k = 0; k < OPERANDS; k++)
        sum = sum + WIDTH'(operand[k]);
    end

    always_ff @(posedge clk) begin
      select_sum <= sum;
    end

    assign select_group_sum[c] = GROUP_SUM_BITS'(select_sum);
  end

  // SELECTION REGISTERS
  // Every slot registers its own one-hot choice of columns, so that a select
  // drives the terms of one slot only and the choice costs a single AND ahead
  // of the slot update.
  logic [COLUMNS-1:0][LINKS:0]             column_link;   // bit 0 own, bit k + 1 link k
  logic [COLUMNS-1:0][SLOTS-1:0]           column_index;
  logic [(LINKS+1)*SLOTS-1:0][COLUMNS-1:0] slot_select;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int r = 0; r <= LINKS; r++)
        column_link[c][r] = decode_valid && decode_first[c] && (decode_id[c][ID_BITS-1 -: 2] == 2'(r));
      for (int i = 0; i < SLOTS; i++)
        column_index[c][i] = decode_id[c][INDEX_BITS-1:0] == INDEX_BITS'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_select <= '0;
    else
      for (int j = 0; j < (LINKS + 1) * SLOTS; j++)
        for (int c = 0; c < COLUMNS; c++)
          slot_select[j][c] <= column_link[c][j / SLOTS] && column_index[c][j % SLOTS];
  end

  // GROUP TERMS
  // Slot j takes the towers of id j. At most one column of a group is selected
  // for a slot, so an OR picks its sum.
  logic [(LINKS+1)*SLOTS-1:0][GROUPS-1:0][GROUP_SUM_BITS-1:0] slot_term;

  always_comb begin
    for (int j = 0; j < (LINKS + 1) * SLOTS; j++) begin
      for (int g = 0; g < GROUPS; g++) begin
        slot_term[j][g] = '0;
        for (int k = 0; k < GROUP; k++)
          if (slot_select[j][GROUP*g + k])
            slot_term[j][g] = slot_term[j][g] | select_group_sum[GROUP*g + k];
      end
    end
  end

  // RECORD INPUT REGISTERS
  logic [LINKS-1:0][SLOTS-1:0]     record_select;
  logic [LINKS-1:0][SUM_BITS-1:0]  record_sum;

  always_ff @(posedge clk) begin
    if (!rst_n)
      record_select <= '0;
    else
      for (int k = 0; k < LINKS; k++)
        for (int i = 0; i < SLOTS; i++)
          record_select[k][i] <= partial_valid_in[k]
                              && (partial_data_in[RECORD_BITS*k + SUM_BITS +: INDEX_BITS] == INDEX_BITS'(i));
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LINKS; k++)
      record_sum[k] <= partial_data_in[RECORD_BITS*k +: SUM_BITS];
  end

  // OWN SLOTS
  // Records arrive at least seven cycles after rows_done, when the row terms
  // are zero, so the records of links 0 and 1 join the two group terms through
  // an OR, and that of link 2 is a third term, which the slot adds to its
  // stored pair ahead of the rows. The pair of each slot is added into a
  // register every cycle, which gives the sums one cycle later.
  logic [SLOTS-1:0][LINKS-1:0][SUM_BITS-1:0] own_term;
  logic [SLOTS-1:0][SUM_BITS-1:0]  own_sum;
  logic [SLOTS-1:0][SUM_BITS-1:0]  own_carry;
  logic [SLOTS-1:0][SUM_BITS-1:0]  own_total;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      own_term[i] = '0;
      for (int g = 0; g < GROUPS; g++)
        own_term[i][g] = SUM_BITS'(slot_term[i][g]);
      for (int k = 0; k < LINKS; k++)
        if (record_select[k][i])
          own_term[i][k] = own_term[i][k] | record_sum[k];
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_own
    tile_accumulator_slot #(
      .TERMS(LINKS),
      .TERM_BITS(SUM_BITS),
      .WIDTH(SUM_BITS)
    ) u_own (
      .clk(clk),
      .clear(clear),
      .term(own_term[i]),
      .sum(own_sum[i]),
      .carry(own_carry[i])
    );
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++)
      own_total[i] <= own_sum[i] + own_carry[i];
  end

  assign sums = own_total;

  // PARTIAL SLOTS
  logic [LINKS-1:0][SLOTS-1:0][PARTIAL_BITS-1:0] partial_sum;
  logic [LINKS-1:0][SLOTS-1:0][PARTIAL_BITS-1:0] partial_carry;

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    for (genvar i = 0; i < SLOTS; i++) begin : g_partial
      tile_accumulator_slot #(
        .TERMS(GROUPS),
        .TERM_BITS(GROUP_SUM_BITS),
        .WIDTH(PARTIAL_BITS)
      ) u_partial (
        .clk(clk),
        .clear(clear),
        .term(slot_term[SLOTS*(k + 1) + i]),
        .sum(partial_sum[k][i]),
        .carry(partial_carry[k][i])
      );
    end
  end

  // RETURN SEQUENCE
  // The count runs for a fixed number of cycles from rows_done, so that all four
  // tiles send and finish in the same cycles whatever their data.
  logic                            running;
  logic [COUNT_BITS-1:0]           count;
  logic [INDEX_BITS-1:0]           read_index;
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

  assign read_index = INDEX_BITS'(count - COUNT_BITS'(READ_START));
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
  // Slot {k, i} is read in the cycle before its sum and carry are added, and
  // link k carries it in return cycle i when the total is not zero.
  logic [LINKS-1:0][PARTIAL_BITS-1:0] read_sum;
  logic [LINKS-1:0][PARTIAL_BITS-1:0] read_carry;
  logic [LINKS-1:0][PARTIAL_BITS-1:0] read_total;
  logic [LINKS-1:0][PARTIAL_BITS-1:0] send_total;
  logic [INDEX_BITS-1:0]              send_record_index;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      read_sum[k] <= partial_sum[k][read_index];
      read_carry[k] <= partial_carry[k][read_index];
    end
  end

  always_comb begin
    for (int k = 0; k < LINKS; k++)
      read_total[k] = read_sum[k] + read_carry[k];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      partial_valid_out <= '0;
    else
      for (int k = 0; k < LINKS; k++)
        partial_valid_out[k] <= sending && |read_total[k];
  end

  always_ff @(posedge clk) begin
    send_total <= read_total;
    send_record_index <= send_index;
  end

  always_comb begin
    for (int k = 0; k < LINKS; k++)
      partial_data_out[RECORD_BITS*k +: RECORD_BITS] = {send_record_index, SUM_BITS'(send_total[k])};
  end

endmodule
