// ============================================================================
// halfband_decimator.sv
// 23-tap half-band decimator by 2 with gain stage
// ============================================================================

module halfband_decimator (
  input  logic               clk,
  input  logic               reset,
  input  logic               shift_even,
  input  logic               shift_odd,
  input  logic signed [15:0] sample,
  input  logic [2:0]         tap_pair,
  input  logic               accumulate_clear,
  input  logic               accumulate_add,
  input  logic               accumulate_subtract,
  input  logic [13:0]        coefficient,
  input  logic [2:0]         gain,
  output logic signed [7:0]  scaled
);

  logic signed [15:0] even_line [6];
  logic signed [15:0] odd_line [12];
  logic signed [15:0] pair_near;
  logic signed [15:0] pair_far;
  logic signed [16:0] pair_sum;
  logic signed [30:0] product;
  logic signed [31:0] accumulator;
  logic signed [15:0] coarse;
  logic signed [15:0] shifted;

  // --------------------------------------------------------------------------
  // Delay lines
  // --------------------------------------------------------------------------

  // Odd taps other than the centre are zero, so even and odd input samples
  // go to separate lines. The odd line feeds the six symmetric pairs and the
  // even line only the centre tap.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 6; i++) begin
        even_line[i] <= '0;
      end
    end else if (shift_even) begin
      even_line[0] <= sample;
      for (int i = 1; i < 6; i++) begin
        even_line[i] <= even_line[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 12; i++) begin
        odd_line[i] <= '0;
      end
    end else if (shift_odd) begin
      odd_line[0] <= sample;
      for (int i = 1; i < 12; i++) begin
        odd_line[i] <= odd_line[i - 1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pre-add of symmetric pairs
  // --------------------------------------------------------------------------

  assign pair_near = odd_line[{1'b0, tap_pair}];
  assign pair_far  = odd_line[4'd11 - {1'b0, tap_pair}];

  always_ff @(posedge clk) begin
    pair_sum <= 17'(pair_near) + 17'(pair_far);
  end

  // --------------------------------------------------------------------------
  // Multiply and accumulate
  // --------------------------------------------------------------------------

  // The coefficient magnitudes sum to 45,864, so with 16-bit inputs the
  // exact sum stays below 2^31 and 32 bits hold it without overflow.
  assign product = 31'(pair_sum) * 31'($signed({1'b0, coefficient}));

  always_ff @(posedge clk) begin
    if (accumulate_clear) begin
      accumulator <= 32'(even_line[5]) <<< 14;
    end else if (accumulate_add) begin
      if (accumulate_subtract) begin
        accumulator <= accumulator - 32'(product);
      end else begin
        accumulator <= accumulator + 32'(product);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gain and clamp
  // --------------------------------------------------------------------------

  assign coarse  = accumulator[31:16];
  assign shifted = coarse >>> (3'd7 - gain);

  always_comb begin
    if (shifted > 16'sd127) begin
      scaled = 8'sd127;
    end else if (shifted < -16'sd127) begin
      scaled = -8'sd127;
    end else begin
      scaled = 8'(shifted);
    end
  end

endmodule
