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
  logic signed [7:0] cosine;
  logic signed [7:0] sine;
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

  logic signed [16:0] product_ic [2];
  logic signed [16:0] product_qs [2];
  logic signed [16:0] product_qc [2];
  logic signed [16:0] product_is [2];
  logic signed [17:0] sum_i      [2];
  logic signed [17:0] sum_q      [2];
  logic signed [6:0]  rotated_i  [2];
  logic signed [6:0]  rotated_q  [2];

  for (genvar a = 0; a < 2; a++) begin : g_rotate
    always_ff @(posedge clk) begin
      product_ic[a] <= pair_i[a] * cosine;
      product_qs[a] <= pair_q[a] * sine;
      product_qc[a] <= pair_q[a] * cosine;
      product_is[a] <= pair_i[a] * sine;
    end

    assign sum_i[a] = product_ic[a] + product_qs[a] + 18'sd128;
    assign sum_q[a] = product_qc[a] - product_is[a] + 18'sd128;

    always_ff @(posedge clk) begin
      rotated_i[a] <= clamp(sum_i[a][17:8]);
      rotated_q[a] <= clamp(sum_q[a][17:8]);
    end

    assign sample[16*a+7  -: 8] = 8'(rotated_i[a]) + 8'(rotated_q[a]);
    assign sample[16*a+15 -: 8] = 8'(rotated_i[a]) - 8'(rotated_q[a]);
  end

  function automatic logic signed [6:0] clamp(input logic signed [9:0] scaled);
    if (scaled > 10'sd63) begin
      return 7'sd63;
    end else if (scaled < -10'sd63) begin
      return -7'sd63;
    end
    return scaled[6:0];
  endfunction

endmodule
