// ============================================================================
// correlator_group.sv
// Clock gate and up to four lanes
// ============================================================================

module correlator_group #(
  parameter int LANE_COUNT = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        running,
  input  logic        first,
  input  logic        copy,
  input  logic [2:0]  term_select,
  input  logic [2:0]  real_negate,
  input  logic [2:0]  imaginary_negate,
  input  logic [31:0] sample_in,
  output logic [31:0] sample_out,
  input  logic [31:0] shadow_in,
  output logic [31:0] shadow_out
);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic lane_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running | reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Samples and shadow entries both move from the highest lane to the lowest.
  logic [31:0] lane_sample [LANE_COUNT];
  logic [31:0] lane_shadow [LANE_COUNT];

  for (genvar i = 0; i < LANE_COUNT; i++) begin : g_lane
    logic [31:0] sample_above;
    logic [31:0] shadow_above;

    if (i == LANE_COUNT - 1) begin : g_top
      assign sample_above = sample_in;
      assign shadow_above = shadow_in;
    end else begin : g_inner
      assign sample_above = lane_sample[i+1];
      assign shadow_above = lane_shadow[i+1];
    end

    correlator_lane u_lane (
      .clk              (lane_clk),
      .reset            (reset),
      .first            (first),
      .copy             (copy),
      .term_select      (term_select),
      .real_negate      (real_negate),
      .imaginary_negate (imaginary_negate),
      .sample_in        (sample_above),
      .sample           (lane_sample[i]),
      .shadow_in        (shadow_above),
      .shadow_out       (lane_shadow[i])
    );
  end

  assign sample_out = lane_sample[0];
  assign shadow_out = lane_shadow[0];

endmodule
