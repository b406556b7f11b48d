// ============================================================================
// reset_sync.sv
// Two-flop reset synchronizer
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Plain flops: the ASAP7 scan flops have no asynchronous reset, so the
  // assertion is synchronous too and the pin must stay low long enough.
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  assign reset = !stage2;

endmodule
