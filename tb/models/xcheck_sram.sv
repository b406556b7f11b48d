// ============================================================================
// xcheck_sram.sv
// Four-state SRAM model and check state for reset checks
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
// Macro behaviour
// ----------------------------------------------------------------------------

// A write replaces the word. An unknown enable or address spoils what it may
// have touched, so an unknown control pin cannot pass as a clean access.
module xcheck_sram #(
  parameter int WORDS        = 256,
  parameter int ADDRESS_BITS = 8
) (
  output logic [63:0]             rd_out,
  input  logic [ADDRESS_BITS-1:0] addr_in,
  input  logic                    we_in,
  input  logic [63:0]             wd_in,
  input  logic                    clk,
  input  logic                    ce_in
);

  import xcheck_state::*;

  logic [63:0] mem [WORDS];

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int word = 0; word < WORDS; word++) begin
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

// ----------------------------------------------------------------------------
// 256 x 64 macro
// ----------------------------------------------------------------------------

// The PDK model of this macro ORs a write into the old word, which keeps an
// unknown word unknown, so it is not used.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  xcheck_sram #(.WORDS(256), .ADDRESS_BITS(8)) u_sram (.*);

endmodule
