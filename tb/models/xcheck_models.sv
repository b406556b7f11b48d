// ============================================================================
// xcheck_models.sv
// Four-state clock-gate and SRAM models for the reset check
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Shared check state
// ----------------------------------------------------------------------------

package xcheck_state;

  bit check_active = 1'b0;
  int pin_unknowns = 0;

  function automatic void unknown_pin(string where, string pin);
    pin_unknowns++;
    if (pin_unknowns <= 20) begin
      $display("XCHECK unknown at %0t: %s %s", $time, where, pin);
    end
  endfunction

endpackage

// ----------------------------------------------------------------------------
// ICG cell
// ----------------------------------------------------------------------------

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

// ----------------------------------------------------------------------------
// 256 x 64 SRAM macro
// ----------------------------------------------------------------------------

// A write replaces the word. An unknown enable or address spoils what it may
// have touched, so an unknown control pin cannot pass as a clean access.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import xcheck_state::*;

  logic [63:0] mem [256];

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int word = 0; word < 256; word++) begin
            mem[word] <= 'x;
          end
        end else if (ce_in === 1'b1 && we_in === 1'b1) begin
          mem[addr_in] <= wd_in;
        end else begin
          mem[addr_in] <= 'x;
        end
      end

      if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
        rd_out <= mem[addr_in];
      end else begin
        rd_out <= 'x;
      end
    end

    if (check_active && (ce_in !== 1'b0)
        && ($isunknown(ce_in) || $isunknown(we_in) || $isunknown(addr_in))) begin
      unknown_pin($sformatf("%m"), "ce_in, we_in or addr_in");
    end
  end

endmodule
