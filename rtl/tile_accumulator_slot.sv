// Accumulator slot that keeps the sum of its group terms of each row in carry-save form.
module tile_accumulator_slot
  import supercluster_pkg::*;
#(
  parameter int TERMS = 2,   // the two group terms of a row, and in own slots a third, early term
  parameter int TERM_BITS = ET_BITS + 3,
  parameter int WIDTH = ET_BITS + $clog2(TILE_COLUMNS * TILE_ROWS)
) (
  input  logic                       clk,
  input  logic                       clear,
  input  logic [TERMS*TERM_BITS-1:0] term,    // group terms of one row, or records
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry    // the slot total is sum + carry, modulo 2^WIDTH
);

  typedef logic [WIDTH-1:0] word_t;

  function automatic word_t majority(word_t a, word_t b, word_t c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // STORED PAIR
  // A third term arrives with the records only, early in the cycle, so it is
  // added to the stored pair ahead of the group terms.
  word_t base_sum;
  word_t base_carry;

  if (TERMS == 3) begin : g_third
    word_t third;

    always_comb begin
      third = word_t'(term[2*TERM_BITS +: TERM_BITS]);
      base_sum = third ^ sum ^ carry;
      base_carry = majority(third, sum, carry) << 1;
    end
  end else begin : g_pair
    assign base_sum = sum;
    assign base_carry = carry;
  end

  // CARRY-SAVE UPDATE
  // The two group terms and the pair are reduced to a new pair by two levels
  // of full adders. No carry is propagated here, to keep the update within one
  // cycle, and the pair is added where the total is read.
  word_t term_0;
  word_t term_1;
  word_t middle_sum;
  word_t middle_carry;

  always_comb begin
    term_0 = word_t'(term[0 +: TERM_BITS]);
    term_1 = word_t'(term[TERM_BITS +: TERM_BITS]);
    middle_sum = term_0 ^ term_1 ^ base_sum;
    middle_carry = majority(term_0, term_1, base_sum) << 1;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      sum <= '0;
      carry <= '0;
    end else begin
      sum <= middle_sum ^ middle_carry ^ base_carry;
      carry <= majority(middle_sum, middle_carry, base_carry) << 1;
    end
  end

endmodule
