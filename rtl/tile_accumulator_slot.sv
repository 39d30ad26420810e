// Accumulator slot that adds the selected group sums of each row into a 22-bit sum.
module tile_accumulator_slot
  import supercluster_pkg::*;
#(
  parameter int QUAD_SUM_BITS = ET_BITS + 2
) (
  input  logic                                 clk,
  input  logic                                 clear,
  input  logic [TILE_COLUMNS-1:0]              select,    // column c is the first of this slot in its group
  input  logic [TILE_COLUMNS*QUAD_SUM_BITS-1:0] quad_sum, // ET of the column's label in its group of four
  input  logic [SUM_BITS-1:0]                  operand,   // record addend, zero while rows are added
  output logic [SUM_BITS-1:0]                  sum
);

  localparam int QUAD = 4;
  localparam int QUADS = TILE_COLUMNS / QUAD;
  localparam int ROW_BITS = ET_BITS + $clog2(TILE_COLUMNS);

  typedef logic [ROW_BITS-1:0] row_t;

  // GROUP TERMS
  // At most one column of a group is selected, so an OR picks its sum.
  row_t term [QUADS];

  always_comb begin
    for (int g = 0; g < QUADS; g++) begin
      term[g] = '0;
      for (int k = 0; k < QUAD; k++)
        if (select[QUAD*g + k])
          term[g] = term[g] | row_t'(quad_sum[QUAD_SUM_BITS*(QUAD*g + k) +: QUAD_SUM_BITS]);
    end
  end

  // CARRY-SAVE TREE
  row_t first_sum;
  row_t first_carry;
  row_t tree_sum;
  row_t tree_carry;

  always_comb begin
    first_sum = term[0] ^ term[1] ^ term[2];
    first_carry = row_t'(((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1);
    tree_sum = first_sum ^ first_carry ^ term[3];
    tree_carry = row_t'(((first_sum & first_carry) | (first_sum & term[3]) | (first_carry & term[3])) << 1);
  end

  // TREE REGISTERS
  row_t row_sum;
  row_t row_carry;

  always_ff @(posedge clk) begin
    row_sum <= tree_sum;
    row_carry <= tree_carry;
  end

  // ACCUMULATE
  // Rows and records reach the adder in different cycles, which lets them share
  // one adder input through an OR.
  logic [SUM_BITS-1:0] addend;

  assign addend = SUM_BITS'(row_sum) | operand;

  always_ff @(posedge clk) begin
    if (clear)
      sum <= '0;
    else
      sum <= sum + addend + SUM_BITS'(row_carry);
  end

endmodule
