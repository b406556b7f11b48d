// ============================================================================
// xcheck_models.sv
// Four-state clock-gate model for the RTL reset check
// ============================================================================

`timescale 1ns/1ps

// GCLK = CLK & (ENA latched while CLK is low, or SE)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  import xcheck_state::*;

  logic latched;

  always_latch begin
    if (!CLK) begin
      latched = ENA;
    end
  end

  assign GCLK = CLK & (latched | SE);

  always @(posedge CLK) begin
    if (check_active && $isunknown({ENA, SE})) begin
      unknown_pin($sformatf("%m"), "ENA or SE");
    end
  end

endmodule
