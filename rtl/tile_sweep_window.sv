// Two-stage 3 x 3 label maximum over the sweep window: column maxima, then row maxima.
module tile_sweep_window
  import supercluster_pkg::*;
(
  input  logic                                                 clk,
  input  logic [TILE_COLUMNS-1:0][LABEL_BITS-1:0]              above,
  input  logic [SWEEP_ROWS-1:0][TILE_COLUMNS-1:0][LABEL_BITS-1:0] rows,
  input  logic [TILE_COLUMNS-1:0][LABEL_BITS-1:0]              below,
  input  logic [SWEEP_ROWS+1:0][LABEL_BITS-1:0]                halo_column,
  input  logic [SWEEP_ROWS-1:0][TILE_COLUMNS-1:0]              mask,
  output logic [SWEEP_ROWS-1:0][TILE_COLUMNS-1:0][LABEL_BITS-1:0] result,
  output logic [SWEEP_ROWS-1:0][TILE_COLUMNS-1:0]              changed
);

  localparam int R = SWEEP_ROWS;
  localparam int COLUMNS = TILE_COLUMNS;

  typedef logic [LABEL_BITS-1:0] label_t;

  // Three-way maximum from the comparator outputs of its inputs a, b and c. Ties keep the centre b, so
  // the maximum differs from b exactly when a > b or c > b. Each select comes from the compares alone,
  // so none waits for another.
  function automatic label_t pick(label_t a, label_t b, label_t c, logic a_above_b, logic c_above_b,
                                  logic a_not_below_c);
    logic take_a;
    logic take_b;
    logic take_c;
    take_b = ~a_above_b & ~c_above_b;
    take_a = a_above_b & a_not_below_c;
    take_c = c_above_b & ~a_not_below_c;
    return ({LABEL_BITS{take_a}} & a) | ({LABEL_BITS{take_b}} & b) | ({LABEL_BITS{take_c}} & c);
  endfunction

  // COLUMN STAGE
  // Entry 0 is the row above the window and entry R + 1 the row below. Column 16 is the halo.
  label_t [COLUMNS:0][R+1:0]  column_in;
  logic   [COLUMNS:0][R:0]    column_greater;
  logic   [COLUMNS:0][R:0]    column_equal;
  logic   [COLUMNS:0][R-1:0]  column_not_below;
  label_t [R-1:0][COLUMNS:0]  column_max;
  logic   [R-1:0][COLUMNS-1:0] column_changed;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_in[c][0] = above[c];
      for (int i = 0; i < R; i++) begin
        column_in[c][i+1] = rows[i][c];
      end
      column_in[c][R+1] = below[c];
    end
    for (int e = 0; e < R + 2; e++) begin
      column_in[COLUMNS][e] = halo_column[e];
    end

    for (int c = 0; c <= COLUMNS; c++) begin
      for (int e = 0; e <= R; e++) begin
        column_greater[c][e] = column_in[c][e] > column_in[c][e+1];
        column_equal[c][e] = column_in[c][e] == column_in[c][e+1];
      end
      for (int e = 0; e < R; e++) begin
        column_not_below[c][e] = column_in[c][e] >= column_in[c][e+2];
      end
      for (int i = 0; i < R; i++) begin
        column_max[i][c] = pick(column_in[c][i], column_in[c][i+1], column_in[c][i+2],
                                column_greater[c][i], ~column_greater[c][i+1] & ~column_equal[c][i+1],
                                column_not_below[c][i]);
      end
    end

    for (int i = 0; i < R; i++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        column_changed[i][c] = column_greater[c][i] | (~column_greater[c][i+1] & ~column_equal[c][i+1]);
      end
    end
  end

  // STAGE REGISTER
  // The register loads every cycle. Its inputs hold still while the array is idle, and a clock gate
  // here would delay the launch into the row stage.
  label_t [R-1:0][COLUMNS:0]   stage_max;
  logic   [R-1:0][COLUMNS-1:0] stage_changed;

  always_ff @(posedge clk) begin
    stage_max <= column_max;
    stage_changed <= column_changed;
  end

  // ROW STAGE
  // Entry 0 is column -1, which is zero.
  label_t [R-1:0][COLUMNS+1:0]  row_in;
  logic   [R-1:0][COLUMNS:0]    row_greater;
  logic   [R-1:0][COLUMNS:0]    row_equal;
  logic   [R-1:0][COLUMNS-1:0]  row_not_below;

  always_comb begin
    for (int i = 0; i < R; i++) begin
      row_in[i][0] = '0;
      for (int c = 0; c <= COLUMNS; c++) begin
        row_in[i][c+1] = stage_max[i][c];
      end

      for (int c = 0; c <= COLUMNS; c++) begin
        row_greater[i][c] = row_in[i][c] > row_in[i][c+1];
        row_equal[i][c] = row_in[i][c] == row_in[i][c+1];
      end
      for (int c = 0; c < COLUMNS; c++) begin
        row_not_below[i][c] = row_in[i][c] >= row_in[i][c+2];
      end

      for (int c = 0; c < COLUMNS; c++) begin
        result[i][c] = pick(row_in[i][c], row_in[i][c+1], row_in[i][c+2],
                            row_greater[i][c], ~row_greater[i][c+1] & ~row_equal[i][c+1],
                            row_not_below[i][c]);
        changed[i][c] = mask[i][c] & (stage_changed[i][c] | row_greater[i][c]
                                      | (~row_greater[i][c+1] & ~row_equal[i][c+1]));
      end
    end
  end

endmodule
