// Accumulator slot that keeps the sum of its group terms of each row in carry-save form.
module tile_accumulator_slot
  import supercluster_pkg::*;
#(
  parameter int TERM_BITS = ET_BITS + 2,
  parameter int WIDTH = ET_BITS + $clog2(TILE_COLUMNS * TILE_ROWS)
) (
  input  logic                   clk,
  input  logic                   clear,
  input  logic [4*TERM_BITS-1:0] term,   // group terms of one row, or records
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry   // the slot total is sum + carry, modulo 2^WIDTH
);

  typedef logic [WIDTH-1:0] word_t;

  function automatic word_t majority(word_t a, word_t b, word_t c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // CARRY-SAVE UPDATE
  // The four terms and the stored pair are reduced to a new pair by three levels
  // of full adders. No carry is propagated here, to keep the update within one
  // cycle, and the pair is added where the total is read.
  word_t term_0;
  word_t term_1;
  word_t term_2;
  word_t term_3;
  word_t terms_sum;
  word_t terms_carry;
  word_t state_sum;
  word_t state_carry;
  word_t middle_sum;
  word_t middle_carry;

  always_comb begin
    term_0 = word_t'(term[0 +: TERM_BITS]);
    term_1 = word_t'(term[TERM_BITS +: TERM_BITS]);
    term_2 = word_t'(term[2*TERM_BITS +: TERM_BITS]);
    term_3 = word_t'(term[3*TERM_BITS +: TERM_BITS]);
    terms_sum = term_0 ^ term_1 ^ term_2;
    terms_carry = majority(term_0, term_1, term_2) << 1;
    state_sum = term_3 ^ sum ^ carry;
    state_carry = majority(term_3, sum, carry) << 1;
    middle_sum = terms_sum ^ terms_carry ^ state_sum;
    middle_carry = majority(terms_sum, terms_carry, state_sum) << 1;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      sum <= '0;
      carry <= '0;
    end else begin
      sum <= middle_sum ^ middle_carry ^ state_carry;
      carry <= majority(middle_sum, middle_carry, state_carry) << 1;
    end
  end

endmodule
