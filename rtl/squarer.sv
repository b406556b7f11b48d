// ============================================================================
// squarer.sv
// Square of a signed 16-bit value in carry-save form
// ============================================================================

module squarer (
  input  logic        clk,
  input  logic [15:0] value,
  output logic [30:0] square_sum,
  output logic [30:0] square_carry
);

  // --------------------------------------------------------------------------
  // Sign and magnitude
  // --------------------------------------------------------------------------

  // A negative value is taken as its ones' complement m, and the square is
  // then m^2 + 2m + 1. This needs no carry chain before the products.
  logic        negative;
  logic [14:0] magnitude;

  always_ff @(posedge clk) begin
    negative  <= value[15];
    magnitude <= value[14:0] ^ {15{value[15]}};
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  logic [30:0] rows [16];

  // Row i holds m[i] * m[j] for j >= i, with the cross terms doubled.
  always_comb begin
    for (int row = 0; row < 15; row++) begin
      rows[row] = 31'd0;
      rows[row][2 * row] = magnitude[row];
      for (int column = row + 1; column < 15; column++) begin
        rows[row][row + column + 1] = magnitude[row] && magnitude[column];
      end
    end

    rows[15] = negative ? {15'd0, magnitude, 1'b1} : 31'd0;
  end

  // --------------------------------------------------------------------------
  // Carry-save reduction
  // --------------------------------------------------------------------------

  // Every partial sum is at most the square, which is below 2^31, so no
  // carry leaves bit 30.
  function automatic logic [61:0] compress(input logic [30:0] first,
                                           input logic [30:0] second,
                                           input logic [30:0] third);
    logic [30:0] sum_bits;
    logic [29:0] carry_bits;

    sum_bits   = first ^ second ^ third;
    carry_bits = (first[29:0] & second[29:0])
               | (first[29:0] & third[29:0])
               | (second[29:0] & third[29:0]);
    return {carry_bits, 1'b0, sum_bits};
  endfunction

  logic [30:0] level1 [11];
  logic [30:0] level2 [8];
  logic [30:0] level3 [6];
  logic [30:0] level4 [4];
  logic [30:0] level5 [3];
  logic [30:0] reduced_sum;
  logic [30:0] reduced_carry;

  always_comb begin
    for (int group = 0; group < 5; group++) begin
      {level1[2 * group + 1], level1[2 * group]} =
        compress(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    level1[10] = rows[15];

    for (int group = 0; group < 3; group++) begin
      {level2[2 * group + 1], level2[2 * group]} =
        compress(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];

    for (int group = 0; group < 2; group++) begin
      {level3[2 * group + 1], level3[2 * group]} =
        compress(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int group = 0; group < 2; group++) begin
      {level4[2 * group + 1], level4[2 * group]} =
        compress(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    end

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {reduced_carry, reduced_sum} = compress(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clk) begin
    square_sum   <= reduced_sum;
    square_carry <= reduced_carry;
  end

endmodule
