// ============================================================================
// correlator_lane.sv
// One timing hypothesis against three PSS
// ============================================================================

module correlator_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        first,
  input  logic        copy,
  input  logic [2:0]  term_select,
  input  logic [2:0]  real_negate,
  input  logic [2:0]  imaginary_negate,
  input  logic [31:0] sample_in,
  output logic [31:0] sample,
  input  logic [31:0] shadow_in,
  output logic [31:0] shadow_out
);

  // --------------------------------------------------------------------------
  // Sample stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    sample <= sample_in;
  end

  // --------------------------------------------------------------------------
  // Control copies
  // --------------------------------------------------------------------------

  // Every lane registers its own slot flags and PSS terms, and every PSS gets
  // its own first flag, to keep the fanout into the accumulators small. The
  // copies of a group share the D input and the gated clock, so keep stops
  // opt_merge from folding them back into one register.
  logic [2:0] lane_first;
  logic       lane_copy;
  logic [2:0] lane_select;
  logic [2:0] lane_real_negate;
  logic [2:0] lane_imaginary_negate;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_first <= '0;
      lane_copy  <= 1'b0;
    end else begin
      lane_first <= {3{first}};
      lane_copy  <= copy;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    lane_select           <= term_select;
    lane_real_negate      <= real_negate;
    lane_imaginary_negate <= imaginary_negate;
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // Entry 2n + a holds PSS n, antenna a. The accumulators run in every cycle
  // and load on the first term of a slot, so only the 256 cycles from first
  // to copy carry a result.
  logic [15:0] real_sum      [6];
  logic [15:0] imaginary_sum [6];

  for (genvar n = 0; n < 3; n++) begin : g_pss
    for (genvar a = 0; a < 2; a++) begin : g_antenna
      logic [7:0]  sum_term;
      logic [7:0]  difference_term;
      logic [7:0]  real_term;
      logic [7:0]  imaginary_term;
      logic [15:0] real_addend;
      logic [15:0] imaginary_addend;
      logic [15:0] real_base;
      logic [15:0] imaginary_base;

      assign sum_term        = sample[16*a+7  -: 8];
      assign difference_term = sample[16*a+15 -: 8];

      assign real_term      = lane_select[n] ? sum_term : difference_term;
      assign imaginary_term = lane_select[n] ? difference_term : sum_term;

      assign real_addend      = {{8{real_term[7]}}, real_term} ^ {16{lane_real_negate[n]}};
      assign imaginary_addend = {{8{imaginary_term[7]}}, imaginary_term} ^ {16{lane_imaginary_negate[n]}};

      assign real_base      = lane_first[n] ? '0 : real_sum[2*n+a];
      assign imaginary_base = lane_first[n] ? '0 : imaginary_sum[2*n+a];

      always_ff @(posedge clk) begin
        real_sum[2*n+a]      <= real_base + real_addend + 16'(lane_real_negate[n]);
        imaginary_sum[2*n+a] <= imaginary_base + imaginary_addend + 16'(lane_imaginary_negate[n]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shadow bank
  // --------------------------------------------------------------------------

  // The bank is read out as a shift register toward lane 0. Copy loads all
  // six entries, and in any other cycle they move one place down the chain.
  logic [31:0] shadow [6];

  for (genvar k = 0; k < 6; k++) begin : g_shadow
    logic [31:0] shifted;

    if (k == 5) begin : g_tail
      assign shifted = shadow_in;
    end else begin : g_body
      assign shifted = shadow[k+1];
    end

    always_ff @(posedge clk) begin
      shadow[k] <= lane_copy ? {real_sum[k], imaginary_sum[k]} : shifted;
    end
  end

  assign shadow_out = shadow[0];

endmodule
