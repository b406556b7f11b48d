// ============================================================================
// nco_derotator.sv
// Pair sum and Doppler derotation of capture words
// ============================================================================

module nco_derotator (
  input  logic        clk,
  input  logic        reset,
  input  logic        slot_first,
  input  logic        pass_first,
  input  logic [31:0] doppler_base,
  input  logic [31:0] doppler_step,
  input  logic [63:0] read_data,
  output logic [31:0] sample
);

  // --------------------------------------------------------------------------
  // Slot start flags
  // --------------------------------------------------------------------------

  // slot_first and pass_first come with the read request of a slot's first
  // sample. The low phase half acts one cycle after the request and the high
  // half two cycles after it, so each half gets its own delayed copy.
  logic slot_first_low;
  logic slot_first_high;
  logic pass_first_low;
  logic pass_first_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_first_low  <= 1'b0;
      slot_first_high <= 1'b0;
      pass_first_low  <= 1'b0;
      pass_first_high <= 1'b0;
    end else begin
      slot_first_low  <= slot_first;
      slot_first_high <= slot_first_low;
      pass_first_low  <= pass_first;
      pass_first_high <= pass_first_low;
    end
  end

  // --------------------------------------------------------------------------
  // Phase increment
  // --------------------------------------------------------------------------

  // Bin d uses doppler_base + d x doppler_step. The sum is split into 16-bit
  // halves with a registered carry, matching the skew of the phase halves.
  logic [15:0] increment_low;
  logic        increment_carry;
  logic [15:0] increment_high;

  always_ff @(posedge clk) begin
    if (slot_first_low) begin
      if (pass_first_low) begin
        increment_low   <= doppler_base[15:0];
        increment_carry <= 1'b0;
      end else begin
        {increment_carry, increment_low} <= {1'b0, increment_low} + {1'b0, doppler_step[15:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_first_high) begin
      if (pass_first_high) begin
        increment_high <= doppler_base[31:16];
      end else begin
        increment_high <= increment_high + doppler_step[31:16] + 16'(increment_carry);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase accumulator
  // --------------------------------------------------------------------------

  // The high half lags the low half by one cycle and adds its carry, so the
  // 32-bit phase needs no 32-bit carry chain.
  logic [15:0] phase_low;
  logic        phase_carry;
  logic [15:0] phase_high;

  always_ff @(posedge clk) begin
    if (slot_first_low) begin
      phase_low   <= '0;
      phase_carry <= 1'b0;
    end else begin
      {phase_carry, phase_low} <= {1'b0, phase_low} + {1'b0, increment_low};
    end
  end

  always_ff @(posedge clk) begin
    if (slot_first_high) begin
      phase_high <= '0;
    end else begin
      phase_high <= phase_high + increment_high + 16'(phase_carry);
    end
  end

  // --------------------------------------------------------------------------
  // Table lookup and pair sum
  // --------------------------------------------------------------------------

  logic [7:0]        table_cosine;
  logic [7:0]        table_sine;
  logic [7:0]        cosine;
  logic [7:0]        sine;
  logic signed [8:0] pair_i [2];
  logic signed [8:0] pair_q [2];

  nco_table u_nco_table (
    .index  (phase_high[15:8]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    cosine <= table_cosine;
    sine   <= table_sine;
  end

  for (genvar a = 0; a < 2; a++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_i[a] <= {read_data[16*a+7], read_data[16*a+7 -: 8]} + {read_data[16*a+39], read_data[16*a+39 -: 8]};
      pair_q[a] <= {read_data[16*a+15], read_data[16*a+15 -: 8]} + {read_data[16*a+47], read_data[16*a+47 -: 8]};
    end
  end

  // --------------------------------------------------------------------------
  // Derotation
  // --------------------------------------------------------------------------

  // Each table value is recoded into four radix-4 Booth digits {negative,
  // two, one}, and the negated sine gets its own sign bits for the I x S term
  // of rQ. The recoding is placed after the table register, because Yosys
  // otherwise moves that register in front of the table, onto the phase adder.
  logic [11:0] cosine_digits;
  logic [11:0] sine_digits;
  logic [11:0] negated_sine_digits;

  assign cosine_digits       = booth_digits(cosine, 1'b0);
  assign sine_digits         = booth_digits(sine, 1'b0);
  assign negated_sine_digits = booth_digits(sine, 1'b1);

  // Every 9 x 8 product is left in carry-save form (sum, carry and the sign
  // correction of the top digit) at the middle register, and the final add
  // joins both products of a rail with the rounding constant. All terms are
  // 18 bits wide, so the sums are exact modulo 2^18.
  logic [17:0]       sum_ic   [2];
  logic [17:0]       carry_ic [2];
  logic              last_ic  [2];
  logic [17:0]       sum_qs   [2];
  logic [17:0]       carry_qs [2];
  logic              last_qs  [2];
  logic [17:0]       sum_qc   [2];
  logic [17:0]       carry_qc [2];
  logic              last_qc  [2];
  logic [17:0]       sum_is   [2];
  logic [17:0]       carry_is [2];
  logic              last_is  [2];
  logic [17:0]       total_i  [2];
  logic [17:0]       total_q  [2];
  logic signed [9:0] scaled_i [2];
  logic signed [9:0] scaled_q [2];
  logic signed [6:0] rotated_i [2];
  logic signed [6:0] rotated_q [2];

  for (genvar a = 0; a < 2; a++) begin : g_rotate

    // Partial products
    always_ff @(posedge clk) begin
      {last_ic[a], carry_ic[a], sum_ic[a]} <= carry_save_product(pair_i[a], cosine_digits);
      {last_qs[a], carry_qs[a], sum_qs[a]} <= carry_save_product(pair_q[a], sine_digits);
      {last_qc[a], carry_qc[a], sum_qc[a]} <= carry_save_product(pair_q[a], cosine_digits);
      {last_is[a], carry_is[a], sum_is[a]} <= carry_save_product(pair_i[a], negated_sine_digits);
    end

    // Final add and rounding
    assign total_i[a] = sum_ic[a] + carry_ic[a] + sum_qs[a] + carry_qs[a]
                      + 18'({last_ic[a], 6'd0}) + 18'({last_qs[a], 6'd0}) + 18'd128;
    assign total_q[a] = sum_qc[a] + carry_qc[a] + sum_is[a] + carry_is[a]
                      + 18'({last_qc[a], 6'd0}) + 18'({last_is[a], 6'd0}) + 18'd128;

    always_ff @(posedge clk) begin
      scaled_i[a] <= total_i[a][17:8];
      scaled_q[a] <= total_q[a][17:8];
    end

    // Saturation
    always_ff @(posedge clk) begin
      rotated_i[a] <= clamp(scaled_i[a]);
      rotated_q[a] <= clamp(scaled_q[a]);
    end

    assign sample[16*a+7  -: 8] = 8'(rotated_i[a]) + 8'(rotated_q[a]);
    assign sample[16*a+15 -: 8] = 8'(rotated_i[a]) - 8'(rotated_q[a]);
  end

  // --------------------------------------------------------------------------
  // Multiplier functions
  // --------------------------------------------------------------------------

  // Digit j covers value bits 2j + 1 down to 2j - 1. A zero digit never has
  // its negative bit set, so negation only flips the sign of nonzero digits.
  function automatic logic [11:0] booth_digits(input logic [7:0] value, input logic negate);
    logic [8:0] bits;
    logic [3:0] one;
    logic [3:0] two;
    logic [3:0] negative;

    bits = {value, 1'b0};
    for (int j = 0; j < 4; j++) begin
      one[j]      = bits[2*j+1] ^ bits[2*j];
      two[j]      = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      negative[j] = (one[j] | two[j]) & (bits[2*j+2] ^ negate);
    end
    return {negative, two, one};
  endfunction

  // Four Booth rows go through two levels of 3:2 compression. The +1 of a
  // negated row sits in the free low bits of the next row, and the top row's
  // +1 is returned for the final add.
  function automatic logic [36:0] carry_save_product(input logic signed [8:0] multiplicand,
                                                     input logic [11:0]       digits);
    logic [17:0] extended;
    logic [17:0] magnitude;
    logic [17:0] row [4];
    logic [17:0] first_sum;
    logic [17:0] first_carry;
    logic [17:0] sum;
    logic [17:0] carry;

    extended = 18'(multiplicand);
    for (int j = 0; j < 4; j++) begin
      magnitude = digits[j] ? extended : (digits[4+j] ? extended << 1 : '0);
      row[j]    = (digits[8+j] ? ~magnitude : magnitude) << (2 * j);
      if (j > 0) begin
        row[j][2*j-2] = digits[8+j-1];
      end
    end

    first_sum   = row[0] ^ row[1] ^ row[2];
    first_carry = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    sum         = first_sum ^ first_carry ^ row[3];
    carry       = ((first_sum & first_carry) | (first_sum & row[3]) | (first_carry & row[3])) << 1;
    return {digits[11], carry, sum};
  endfunction

  function automatic logic signed [6:0] clamp(input logic signed [9:0] scaled);
    if (scaled > 10'sd63) begin
      return 7'sd63;
    end else if (scaled < -10'sd63) begin
      return -7'sd63;
    end
    return scaled[6:0];
  endfunction

endmodule
