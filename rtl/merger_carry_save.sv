// Registered carry-save stage: levels FIRST to LAST of a 3:2 tree over equal-weight rows, modulo 2^WIDTH.
module merger_carry_save #(
  parameter int WIDTH = 22,
  parameter int ROWS = 64,
  parameter int FIRST = 0,
  parameter int LAST = 3
) (
  input  logic                        clk,
  input  logic [ROWS-1:0][WIDTH-1:0]  in_rows,
  output wire  [ROWS-1:0][WIDTH-1:0]  out_rows
);

  // Rows left after a number of levels
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Lowest bit of a row that can be non-zero. A sum keeps the lowest of its inputs, and a carry lies one above the
  // middle one.
  function automatic int lsb_at(int level, int row);
    int lsb [ROWS];
    int next [ROWS];
    int count;
    int a;
    int b;
    int c;
    int low;
    int high;
    for (int r = 0; r < ROWS; r++) begin
      lsb[r] = 0;
      next[r] = 0;
    end
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      for (int g = 0; g < count / 3; g++) begin
        a = lsb[3*g];
        b = lsb[3*g+1];
        c = lsb[3*g+2];
        low = a < b ? (a < c ? a : c) : (b < c ? b : c);
        high = a > b ? (a > c ? a : c) : (b > c ? b : c);
        next[2*g] = low;
        next[2*g+1] = a + b + c - low - high + 1;
      end
      for (int r = 0; r < count % 3; r++) begin
        next[2*(count/3)+r] = lsb[3*(count/3)+r];
      end
      count = 2 * (count / 3) + count % 3;
      for (int r = 0; r < ROWS; r++) begin
        lsb[r] = next[r];
      end
    end
    return lsb[row];
  endfunction

  wire [LAST-FIRST:0][ROWS-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = in_rows;

  // LEVELS
  for (genvar l = 0; l < LAST - FIRST; l++) begin : g_level
    localparam int COUNT = rows_at(FIRST + l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_at(FIRST + l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      wire [WIDTH-1:0] a = level_rows[l][3*g];
      wire [WIDTH-1:0] b = level_rows[l][3*g+1];
      wire [WIDTH-1:0] c = level_rows[l][3*g+2];

      assign level_rows[l+1][2*g] = a ^ b ^ c;
      assign level_rows[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign level_rows[l+1][2*GROUPS+r] = level_rows[l][3*GROUPS+r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_unused
      assign level_rows[l+1][r] = '0;
    end
  end

  // REGISTERS
  // Bits below a row's lowest live bit are always zero, so they get no register.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    if (r < rows_at(LAST)) begin : g_live
      localparam int LSB = lsb_at(LAST, r);
      logic [WIDTH-1-LSB:0] row_q;

      always_ff @(posedge clk) begin
        row_q <= level_rows[LAST-FIRST][r][WIDTH-1:LSB];
      end

      assign out_rows[r] = WIDTH'(row_q) << LSB;
    end else begin : g_empty
      assign out_rows[r] = '0;
    end
  end

endmodule
