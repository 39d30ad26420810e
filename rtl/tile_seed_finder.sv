// Seed finding one row a cycle, with seed labels, the neighbour-threshold mask and the seed positions.
module tile_seed_finder
  import supercluster_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [1:0]                          tile_index,
  input  logic                                start,
  input  logic [ET_BITS-1:0]                  seed_threshold,
  input  logic [ET_BITS-1:0]                  neighbour_threshold,
  input  logic                                row_valid,
  input  logic [5:0]                          row_index,
  input  logic [TILE_COLUMNS*ET_BITS-1:0]     row_et,
  input  logic [TILE_ROWS*LABEL_BITS-1:0]     halo_column,
  input  logic [TILE_COLUMNS*LABEL_BITS-1:0]  halo_above,
  input  logic [TILE_COLUMNS*LABEL_BITS-1:0]  halo_below,
  input  logic [2*LABEL_BITS-1:0]             halo_corners,
  output logic                                load_ahead,
  output logic                                load_valid,
  output logic [TILE_COLUMNS*LABEL_BITS-1:0]  load_labels,
  output logic [TILE_COLUMNS-1:0]             load_mask,
  output logic                                rows_loaded,
  output logic                                seed_overflow,
  output logic [SEEDS_PER_TILE*5-1:0]         seed_eta,
  output logic [SEEDS_PER_TILE*7-1:0]         seed_phi
);

  localparam int COLUMNS = TILE_COLUMNS;
  localparam int ROWS = TILE_ROWS;
  localparam int SLOTS = SEEDS_PER_TILE;

  typedef logic [ET_BITS-1:0] et_t;
  typedef et_t [TILE_COLUMNS-1:0] et_row_t;

  function automatic logic beats(et_t centre, et_t other, logic allow_equal);
    return (centre > other) | (allow_equal & (centre == other));
  endfunction

  logic eta_mirror;
  logic phi_mirror;

  assign eta_mirror = tile_index[0];
  assign phi_mirror = tile_index[1];

  // HALO ET
  et_t [ROWS-1:0]     halo_column_et;
  et_t [COLUMNS-1:0]  halo_above_et;
  et_t [COLUMNS-1:0]  halo_below_et;
  et_t                corner_above;
  et_t                corner_below;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      halo_column_et[r] = halo_column[LABEL_BITS*r +: ET_BITS];
    end
    for (int c = 0; c < COLUMNS; c++) begin
      halo_above_et[c] = halo_above[LABEL_BITS*c +: ET_BITS];
      halo_below_et[c] = halo_below[LABEL_BITS*c +: ET_BITS];
    end
    corner_above = halo_corners[0 +: ET_BITS];
    corner_below = halo_corners[LABEL_BITS +: ET_BITS];
  end

  // WINDOW
  // Row q enters the lower register while row q + 1 is in the store register, and is the centre a cycle
  // later. Halo row -1 takes the place of the upper row while row 0 is in the store register, and halo
  // row 36 that of the store register after row 35.
  et_row_t            store_et;
  et_row_t            below_et;
  et_row_t            centre_et;
  logic               below_valid;
  logic [5:0]         below_row;
  logic               centre_valid;
  logic [5:0]         centre_row;
  logic               centre_first;
  logic               head;
  et_t                column_below;
  et_t                column_next;

  assign store_et = row_et;
  assign head = below_valid & (below_row == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      below_valid <= 1'b0;
      centre_valid <= 1'b0;
    end else begin
      below_valid <= row_valid;
      centre_valid <= below_valid;
    end
  end

  // HALO SELECTS
  // The rows of an event arrive in consecutive cycles from row 0, so row 0 is the row after a cycle
  // without one, and the tail is the cycle after row 35. Each column has its own copies of both
  // selects, in both polarities, and the halo column is picked by a one-hot row pointer, to keep the
  // row decode and the select fan-out out of the pair compares.
  logic [COLUMNS-1:0]  upper_halo;     // row 0 is in the store register
  logic [COLUMNS-1:0]  upper_row;
  logic [COLUMNS-1:0]  lower_halo;     // tail
  logic [COLUMNS-1:0]  lower_row;
  logic [ROWS:0]       column_pointer; // row in the store register, ROWS at the tail

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_halo <= '1;
      upper_row <= '0;
      lower_halo <= '0;
      lower_row <= '1;
      column_pointer <= (ROWS + 1)'(1);
    end else begin
      upper_halo <= {COLUMNS{~row_valid}};
      upper_row <= {COLUMNS{row_valid}};
      lower_halo <= {COLUMNS{row_valid & column_pointer[ROWS-1]}};
      lower_row <= {COLUMNS{~(row_valid & column_pointer[ROWS-1])}};
      column_pointer <= row_valid ? {column_pointer[ROWS-1:0], 1'b0} : (ROWS + 1)'(1);
    end
  end

  always_comb begin
    column_next = column_pointer[ROWS] ? corner_below : '0;
    for (int r = 0; r < ROWS; r++) begin
      column_next = column_next | ({ET_BITS{column_pointer[r]}} & halo_column_et[r]);
    end
  end

  always_ff @(posedge clk) begin
    below_et <= store_et;
    centre_et <= below_et;
    below_row <= row_index;
    centre_row <= below_row;
    centre_first <= head;
    column_below <= column_next;
  end

  // PAIR COMPARES
  // Each pair of neighbouring towers is compared once, a cycle before its centre is decided. Index
  // c + 1 holds column c, so index 0 is column -1 (zero) and index 17 the halo column.
  et_t [COLUMNS+1:0]            upper;
  et_t [COLUMNS+1:0]            lower;
  et_t [COLUMNS+1:0]            level;
  logic [COLUMNS:0][2:0]        vertical_greater;
  logic [COLUMNS:0][2:0]        vertical_equal;
  logic [COLUMNS-1:0]           across_greater;
  logic [COLUMNS-1:0]           across_equal;
  logic [COLUMNS-1:0]           seed_level;
  logic [COLUMNS-1:0]           neighbour_level;

  always_comb begin
    upper[0] = '0;
    lower[0] = '0;
    level[0] = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      upper[c+1] = ({ET_BITS{upper_halo[c]}} & halo_above_et[c]) | ({ET_BITS{upper_row[c]}} & below_et[c]);
      lower[c+1] = ({ET_BITS{lower_halo[c]}} & halo_below_et[c]) | ({ET_BITS{lower_row[c]}} & store_et[c]);
      level[c+1] = below_et[c];
    end
    upper[COLUMNS+1] = ({ET_BITS{upper_halo[COLUMNS-1]}} & corner_above)
                       | ({ET_BITS{upper_row[COLUMNS-1]}} & column_below);
    lower[COLUMNS+1] = column_next;
    level[COLUMNS+1] = column_below;

    // vertical pair (u, d): upper column u against lower column u + d - 1
    for (int u = 0; u < COLUMNS; u++) begin
      for (int d = 0; d < 3; d++) begin
        vertical_greater[u][d] = upper[u+1] > lower[u+d];
        vertical_equal[u][d] = upper[u+1] == lower[u+d];
      end
    end
    vertical_greater[COLUMNS] = {2'b00, upper[COLUMNS+1] > lower[COLUMNS]};
    vertical_equal[COLUMNS] = {2'b00, upper[COLUMNS+1] == lower[COLUMNS]};

    // pair (c, c + 1) in the lower register row
    for (int c = 0; c < COLUMNS; c++) begin
      across_greater[c] = level[c+1] > level[c+2];
      across_equal[c] = level[c+1] == level[c+2];
      seed_level[c] = (level[c+1] != '0) & (level[c+1] >= seed_threshold);
      neighbour_level[c] = level[c+1] >= neighbour_threshold;
    end
  end

  logic [COLUMNS:0][2:0] below_greater;
  logic [COLUMNS:0][2:0] below_equal;
  logic [COLUMNS:0][2:0] above_greater;
  logic [COLUMNS:0][2:0] above_equal;
  logic [COLUMNS-1:0]    side_greater;
  logic [COLUMNS-1:0]    side_equal;
  logic [COLUMNS-1:0]    centre_seed_level;
  logic [COLUMNS-1:0]    centre_neighbour_level;

  always_ff @(posedge clk) begin
    below_greater <= vertical_greater;
    below_equal <= vertical_equal;
    above_greater <= below_greater;
    above_equal <= below_equal;
    side_greater <= across_greater;
    side_equal <= across_equal;
    centre_seed_level <= seed_level;
    centre_neighbour_level <= neighbour_level;
  end

  // LOCAL MAXIMUM
  // Equal ET is allowed towards the neighbour of lower global position. Row -1 lies across the phi
  // wrap, so the order towards it is reversed. Column -1 is zero and never wins against a seed.
  logic               equal_up;
  logic               equal_down;
  logic               equal_west;
  logic               equal_east;
  logic [COLUMNS-1:0] is_seed;

  assign equal_up = ~(phi_mirror ^ centre_first);
  assign equal_down = phi_mirror;
  assign equal_west = ~eta_mirror;
  assign equal_east = eta_mirror;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      logic wins;
      wins = centre_seed_level[c];
      for (int d = 0; d < 3; d++) begin
        wins = wins & (below_greater[c][d] | (equal_down & below_equal[c][d]));
        if (c + d >= 1) begin
          wins = wins & ((~above_greater[c+d-1][2-d] & ~above_equal[c+d-1][2-d])
                         | (equal_up & above_equal[c+d-1][2-d]));
        end
      end
      if (c >= 1) begin
        wins = wins & ((~side_greater[c-1] & ~side_equal[c-1]) | (equal_west & side_equal[c-1]));
      end
      wins = wins & (side_greater[c] | (equal_east & side_equal[c]));
      is_seed[c] = wins;
    end
  end

  logic               found_valid;
  logic [5:0]         found_row;
  logic [COLUMNS-1:0] found_seed;
  logic [COLUMNS-1:0] found_pair;   // column c or c - 1 is a seed
  logic [COLUMNS-1:0] found_mask;
  et_t [COLUMNS-1:0]  found_et;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= centre_valid;
    end
  end

  always_ff @(posedge clk) begin
    found_row <= centre_row;
    found_seed <= is_seed;
    found_pair <= is_seed | {is_seed[COLUMNS-2:0], 1'b0};
    found_mask <= centre_neighbour_level;
    found_et <= centre_et;
  end

  // PREFIX COUNT
  // Seeds of a row are never adjacent, so a row holds at most eight and four bits are enough. For the
  // same reason the first step, the sum of two neighbouring columns, is their OR, which is taken before
  // the register.
  logic [4:1][COLUMNS-1:0][3:0] prefix;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_prefix
    assign prefix[1][c] = {3'b000, found_pair[c]};
    for (genvar s = 1; s < 4; s++) begin : g_step
      if (c >= (1 << s)) begin : g_add
        assign prefix[s+1][c] = prefix[s][c] + prefix[s][c - (1 << s)];
      end else begin : g_keep
        assign prefix[s+1][c] = prefix[s][c];
      end
    end
  end

  logic                     counted_valid;
  logic [5:0]               counted_row;
  logic [COLUMNS-1:0]       counted_seed;
  logic [COLUMNS-1:0]       counted_mask;
  et_t [COLUMNS-1:0]        counted_et;
  logic [COLUMNS-1:0][3:0]  counted_before;
  logic [3:0]               counted_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_valid <= 1'b0;
    end else begin
      counted_valid <= found_valid;
    end
  end

  always_ff @(posedge clk) begin
    counted_row <= found_row;
    counted_seed <= found_seed;
    counted_mask <= found_mask;
    counted_et <= found_et;
    counted_total <= prefix[4][COLUMNS-1];
    counted_before[0] <= '0;
    for (int c = 1; c < COLUMNS; c++) begin
      counted_before[c] <= prefix[4][c-1];
    end
  end

  // SEED INDEX AND LABELS
  // The count of kept seeds has a copy for the sixteen index adders, so that its own update sees a
  // small load.
  logic [4:0]                         kept;
  logic [4:0]                         kept_copy;
  logic [4:0]                         kept_after;
  logic [4:0]                         kept_next;
  logic [COLUMNS-1:0][4:0]            index;
  logic [COLUMNS-1:0]                 keep;

  assign kept_after = kept + 5'(counted_total);
  assign kept_next = (kept_after > 5'(SLOTS)) ? 5'(SLOTS) : kept_after;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      index[c] = kept_copy + 5'(counted_before[c]);
      keep[c] = counted_seed[c] & ~index[c][4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept <= '0;
      kept_copy <= '0;
      seed_overflow <= 1'b0;
    end else if (start) begin
      kept <= '0;
      kept_copy <= '0;
      seed_overflow <= 1'b0;
    end else if (counted_valid) begin
      kept <= kept_next;
      kept_copy <= kept_next;
      if (kept_after > 5'(SLOTS)) begin
        seed_overflow <= 1'b1;
      end
    end
  end

  // LABEL REGISTER
  // The seed indices are registered before the labels go into the array, to keep the index sum out of
  // the array's input paths.
  logic                               placed_valid;
  logic [5:0]                         placed_row;
  logic [COLUMNS-1:0]                 placed_keep;
  logic [COLUMNS-1:0][3:0]            placed_index;
  et_t [COLUMNS-1:0]                  placed_et;
  logic [COLUMNS-1:0]                 placed_mask;
  logic [COLUMNS-1:0][LABEL_BITS-1:0] labels;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      placed_valid <= 1'b0;
    end else begin
      placed_valid <= counted_valid;
    end
  end

  always_ff @(posedge clk) begin
    placed_row <= counted_row;
    placed_keep <= keep;
    placed_et <= counted_et;
    placed_mask <= counted_mask;
    for (int c = 0; c < COLUMNS; c++) begin
      placed_index[c] <= index[c][3:0];
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      labels[c] = placed_keep[c] ? {placed_et[c], tile_index, placed_index[c]} : '0;
    end
  end

  assign load_ahead = counted_valid;
  assign load_valid = placed_valid;
  assign load_labels = labels;
  assign load_mask = placed_mask;
  assign rows_loaded = placed_valid & (placed_row == 6'(ROWS - 1));

  // SEED POSITIONS
  logic [SLOTS-1:0]         slot_hit;
  logic [SLOTS-1:0][4:0]    slot_eta;
  logic [SLOTS-1:0][4:0]    position_eta;
  logic [SLOTS-1:0][6:0]    position_phi;
  logic [6:0]               row_phi;

  assign row_phi = phi_mirror ? 7'(PHI_TOWERS - 1) - 7'(placed_row) : 7'(placed_row);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_hit[i] = 1'b0;
      slot_eta[i] = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (placed_keep[c] & (placed_index[c] == 4'(i))) begin
          slot_hit[i] = 1'b1;
          slot_eta[i] = slot_eta[i] | (5'(c) ^ {5{eta_mirror}});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (placed_valid & slot_hit[i]) begin
        position_eta[i] <= slot_eta[i];
        position_phi[i] <= row_phi;
      end
    end
  end

  assign seed_eta = position_eta;
  assign seed_phi = position_phi;

endmodule
