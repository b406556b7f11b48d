// ============================================================================
// cic_decimator.sv
// Four-stage CIC decimator by 8, one channel
// ============================================================================

module cic_decimator (
  input  logic               clk,
  input  logic               reset,
  input  logic               sample_valid,
  input  logic               sample_last,
  input  logic signed [15:0] sample,
  output logic signed [15:0] decimated
);

  logic signed [27:0] integrator1;
  logic signed [27:0] integrator2;
  logic signed [27:0] integrator3;
  logic signed [27:0] integrator4;
  logic signed [27:0] comb_delay1;
  logic signed [27:0] comb_delay2;
  logic signed [27:0] comb_delay3;
  logic signed [27:0] comb_delay4;
  logic signed [27:0] comb_input;
  logic signed [27:0] comb1;
  logic signed [27:0] comb2;
  logic signed [27:0] comb3;
  logic signed [15:0] comb4;

  // --------------------------------------------------------------------------
  // Integrators
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      integrator1 <= '0;
      integrator2 <= '0;
      integrator3 <= '0;
      integrator4 <= '0;
    end else if (sample_valid) begin
      integrator1 <= integrator1 + 28'(sample);
      integrator2 <= integrator2 + integrator1;
      integrator3 <= integrator3 + integrator2;
      integrator4 <= integrator4 + integrator3;
    end
  end

  // --------------------------------------------------------------------------
  // Combs
  // --------------------------------------------------------------------------

  // The comb works on the value that integrator4 takes at this edge, so the
  // decimated sample needs no extra register stage in front of it.
  always_comb begin
    comb_input = integrator4 + integrator3;
    comb1      = comb_input - comb_delay1;
    comb2      = comb1 - comb_delay2;
    comb3      = comb2 - comb_delay3;
    comb4      = 16'((comb3 - comb_delay4) >>> 12);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      comb_delay1 <= '0;
      comb_delay2 <= '0;
      comb_delay3 <= '0;
      comb_delay4 <= '0;
    end else if (sample_valid && sample_last) begin
      comb_delay1 <= comb_input;
      comb_delay2 <= comb1;
      comb_delay3 <= comb2;
      comb_delay4 <= comb3;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && sample_last) begin
      decimated <= comb4;
    end
  end

endmodule
