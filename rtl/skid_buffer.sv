// ============================================================================
// skid_buffer.sv
// Two-entry buffer with registered outputs
// ============================================================================

module skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             head_free;
  logic             push;

  // in_ready comes from the skid register alone, and out_ready reaches only
  // the head and skid registers, so neither side sees a path through the
  // other.
  assign in_ready  = !skid_valid;
  assign push      = in_valid && !skid_valid;
  assign head_free = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_free) begin
      out_valid  <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (push) begin
        out_data <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && !head_free) begin
      skid_data <= in_data;
    end
  end

endmodule
