// Label array of the tile, rotating past the sweep window one group of rows a cycle.
module tile_sweep_engine
  import supercluster_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                load_ahead,
  input  logic                                load_valid,
  input  logic [TILE_COLUMNS*LABEL_BITS-1:0]  load_labels,
  input  logic [TILE_COLUMNS-1:0]             load_mask,
  input  logic                                sweep_update,
  input  logic                                label_round,
  input  logic [TILE_ROWS*LABEL_BITS-1:0]     halo_column,
  input  logic [TILE_COLUMNS*LABEL_BITS-1:0]  halo_above,
  input  logic [TILE_COLUMNS*LABEL_BITS-1:0]  halo_below,
  input  logic [2*LABEL_BITS-1:0]             halo_corners,
  input  logic                                readout_valid,
  output logic [TILE_ROWS*LABEL_BITS-1:0]     edge_column_labels,
  output logic [TILE_COLUMNS*LABEL_BITS-1:0]  first_row_labels,
  output logic [TILE_COLUMNS*LABEL_BITS-1:0]  last_row_labels,
  output logic                                own_change,
  output logic [TILE_COLUMNS*LABEL_BITS-1:0]  row_labels
);

  localparam int R = SWEEP_ROWS;
  localparam int G = SWEEP_GROUPS;
  localparam int COLUMNS = TILE_COLUMNS;
  localparam int ROWS = TILE_ROWS;

  typedef logic [LABEL_BITS-1:0] label_t;
  typedef label_t [COLUMNS-1:0] label_row_t;

  // Group g of the array holds rows gR to gR + R - 1 between sweeps. Position 0 is the window, and
  // every shift moves each group one position down, position 0 going to position G - 1.
  label_row_t [G-1:0][R-1:0]           ring;
  logic [G-1:0][R-1:0][COLUMNS-1:0]    mask_ring;
  label_row_t                          load_line;
  label_row_t [R-1:0]                  result;
  logic [R-1:0][COLUMNS-1:0]           changed;

  assign load_line = load_labels;

  // ROW POINTERS
  // Rows arrive in consecutive cycles from row 0, so the pointers restart whenever their rows pause.
  logic [R-1:0] load_pointer;
  logic [R-1:0] load_pointer_next;
  logic         load_started;
  logic         load_shift;
  logic [R-1:0] readout_pointer;
  logic         readout_shift;

  assign load_pointer_next = load_valid ? {load_pointer[R-2:0], load_pointer[R-1]} : R'(1);
  assign load_shift = load_valid & load_pointer[0] & load_started;
  assign readout_shift = readout_valid & readout_pointer[R-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pointer <= R'(1);
      load_started <= 1'b0;
      readout_pointer <= R'(1);
    end else begin
      load_pointer <= load_pointer_next;
      load_started <= load_valid;
      readout_pointer <= readout_valid ? {readout_pointer[R-2:0], readout_pointer[R-1]} : R'(1);
    end
  end

  // SWEEP GROUPS
  logic [G-1:0] group;
  logic [G-1:0] group_next;
  logic         second_final;
  logic         shift;

  assign group_next = sweep_update ? {group[G-2:0], group[G-1]} : G'(1);
  assign shift = sweep_update | load_shift | readout_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= G'(1);
      second_final <= 1'b0;
    end else begin
      group <= group_next;
      second_final <= sweep_update & group[G-1];
    end
  end

  // UPDATE SELECTS
  // The selects of the label update muxes are registered for each row, and for each tower where they
  // drive whole labels, so that no copy carries a wide load.
  logic [R-1:0]               change_row;  // a result leaves the window
  logic [R-1:0]               body_write;  // it goes into the body
  logic [R-1:0][COLUMNS-1:0]  final_copy;  // it is the last group's, written in place
  logic [R-1:0]               load_row;    // the seed finder loads this row
  logic [R-1:0][COLUMNS-1:0]  load_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_row <= '0;
      body_write <= '0;
      final_copy <= '0;
      load_row <= '0;
      load_copy <= '0;
    end else begin
      for (int j = 0; j < R; j++) begin
        change_row[j] <= sweep_update;
        body_write[j] <= sweep_update & ~group[G-1];
        final_copy[j] <= {COLUMNS{sweep_update & group[G-1]}};
        load_row[j] <= load_ahead & load_pointer_next[j];
        load_copy[j] <= {COLUMNS{load_ahead & load_pointer_next[j]}};
      end
    end
  end

  // WINDOW INPUTS
  // The old copy of the row above the window is taken before its group is written back. The row below
  // is taken a cycle ahead, from the group after next.
  label_row_t                above;
  label_row_t                below;
  label_t [R+1:0]            halo_window;
  label_t [ROWS-1:0]         halo_words;
  label_t [ROWS+1:0]         halo_extended;
  label_t [R+1:0]            halo_window_next;

  assign halo_words = halo_column;

  always_comb begin
    halo_extended[0] = halo_corners[0 +: LABEL_BITS];
    for (int r = 0; r < ROWS; r++) begin
      halo_extended[r+1] = halo_words[r];
    end
    halo_extended[ROWS+1] = halo_corners[LABEL_BITS +: LABEL_BITS];

    for (int e = 0; e < R + 2; e++) begin
      halo_window_next[e] = '0;
      for (int k = 0; k < G; k++) begin
        halo_window_next[e] = halo_window_next[e] | ({LABEL_BITS{group_next[k]}} & halo_extended[k*R+e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    above <= (sweep_update & ~group[G-1]) ? ring[0][R-1] : label_row_t'(halo_above);
    halo_window <= halo_window_next;
    if (group_next[G-1]) begin
      below <= label_row_t'(halo_below);
    end else if (sweep_update) begin
      below <= ring[2][0];
    end else begin
      below <= ring[1][0];
    end
  end

  tile_sweep_window u_window (
    .clk(clk),
    .above(above),
    .rows(ring[0]),
    .below(below),
    .halo_column(halo_window),
    .mask(mask_ring[G-1]),
    .result(result),
    .changed(changed)
  );

  // CHANGE FLAG
  // The change bits of a group are registered before they are combined, to keep the reduction out of
  // the window's second stage.
  logic [R-1:0][COLUMNS-1:0] changed_seen;
  logic                      change_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed_seen <= '0;
      change_sum <= 1'b0;
    end else begin
      for (int j = 0; j < R; j++) begin
        changed_seen[j] <= change_row[j] ? changed[j] : '0;
      end
      change_sum <= ~label_round & (change_sum | (|changed_seen));
    end
  end

  assign own_change = change_sum | (|changed_seen);

  // ARRAY BODY
  // A group's result leaves the window in the cycle after the group was in it, when the group has moved
  // on to position G - 2. The last group's result is written in place, after the last shift.
  logic body_clk;

  clock_gate u_body_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(body_clk)
  );

  label_row_t [G-2:0][R-1:0]         body;
  logic [G-2:0][R-1:0][COLUMNS-1:0]  mask_body;

  always_ff @(posedge body_clk) begin
    for (int g = 0; g < G - 2; g++) begin
      body[g] <= ring[g+1];
      mask_body[g] <= mask_ring[g+1];
    end
    for (int j = 0; j < R; j++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        body[G-2][j][c] <= (body_write[j] & mask_ring[G-1][j][c]) ? result[j][c] : ring[G-1][j][c];
      end
    end
    mask_body[G-2] <= mask_ring[G-1];
  end

  // LAST GROUP
  // Each row has its own gates, because the seed finder loads it one row at a time.
  for (genvar j = 0; j < R; j++) begin : g_last
    logic               label_clk;
    logic               mask_clk;
    label_row_t         labels;
    label_row_t         other;
    logic [COLUMNS-1:0] mask;

    clock_gate u_label_gate (
      .clk(clk),
      .enable(shift | load_row[j] | second_final),
      .test_enable(scan_en),
      .gated_clk(label_clk)
    );

    clock_gate u_mask_gate (
      .clk(clk),
      .enable(shift | load_row[j]),
      .test_enable(scan_en),
      .gated_clk(mask_clk)
    );

    // The window result comes last, so it gets the final select of its own.
    always_comb begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (load_copy[j][c]) begin
          other[c] = load_line[c];
        end else if (final_copy[j][c]) begin
          other[c] = labels[c];
        end else begin
          other[c] = ring[0][j][c];
        end
      end
    end

    always_ff @(posedge label_clk) begin
      for (int c = 0; c < COLUMNS; c++) begin
        labels[c] <= (final_copy[j][c] & mask[c]) ? result[j][c] : other[c];
      end
    end

    always_ff @(posedge mask_clk) begin
      mask <= load_row[j] ? load_mask : mask_ring[0][j];
    end

    assign ring[G-1][j] = labels;
    assign mask_ring[G-1][j] = mask;
  end

  assign ring[G-2:0] = body;
  assign mask_ring[G-2:0] = mask_body;

  // BOUNDARY LABELS
  label_t [ROWS-1:0] edge_column;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      edge_column[r] = ring[r/R][r%R][COLUMNS-1];
    end
  end

  assign edge_column_labels = edge_column;
  assign first_row_labels = ring[0][0];
  assign last_row_labels = ring[G-1][R-1];

  // READOUT
  label_row_t readout_line;

  always_comb begin
    readout_line = '0;
    for (int j = 0; j < R; j++) begin
      readout_line = readout_line | ({COLUMNS*LABEL_BITS{readout_pointer[j]}} & ring[0][j]);
    end
  end

  always_ff @(posedge clk) begin
    if (readout_valid) begin
      row_labels <= readout_line;
    end
  end

endmodule
