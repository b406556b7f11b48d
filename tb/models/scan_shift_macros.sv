// ============================================================================
// scan_shift_macros.sv
// SRAM shells for the scan shift simulation
// ============================================================================

// The macros are not in any chain and only feed functional D pins, which scan
// shift ignores, so their outputs are left unknown.

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  assign rd_out = 'x;

endmodule

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  assign rd_out = 'x;

endmodule
