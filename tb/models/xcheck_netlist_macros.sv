// ============================================================================
// xcheck_netlist_macros.sv
// 128 x 64 SRAM model for the netlist reset check
// ============================================================================

`timescale 1ns/1ps

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  xcheck_sram #(.WORDS(128), .ADDRESS_BITS(7)) u_sram (.*);

endmodule
