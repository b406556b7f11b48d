// ============================================================================
// xcheck_netlist_tb.sv
// Four-state reset check of the gate netlist
// ============================================================================

`timescale 1ns/1ps

module xcheck_netlist_tb;

  import xcheck_state::*;

  `include "xcheck_common.svh"

  // ==========================================================================
  // Bench outputs
  // ==========================================================================

  // The data outputs are defined only with their valid. scan_out is not
  // checked, because in functional mode it carries the last flop of a chain,
  // which is often a datapath register without reset.
  function automatic void check_core_outputs();
    if (state_out_valid !== 1'b0 && $isunknown(state_out_data)) begin
      unknown_output("state_out_data", state_out_data[15:0]);
    end
  endfunction

  // Ring reply
  localparam logic [31:0] ID_VALUE   = 32'h4D475331;
  localparam logic [7:0]  STATUS_ACK = 8'h01;

  logic [7:0] reply_bytes [7];
  int         reply_count = 0;

  always @(negedge ring_clk) begin
    if (ring_checking && ring_out_valid === 1'b1 && reply_count < 7) begin
      reply_bytes[reply_count] = ring_out_data;
      reply_count++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    run_reset_sequence();
    check_unknowns("macro controls");

    // The first frame forwarded is the read of ID
    if (reply_count != 7
        || {reply_bytes[5], reply_bytes[4], reply_bytes[3], reply_bytes[2]} !== ID_VALUE
        || reply_bytes[6] !== STATUS_ACK) begin
      $display("XCHECK FAIL the read of ID returned %h%h%h%h status %h",
               reply_bytes[5], reply_bytes[4], reply_bytes[3], reply_bytes[2], reply_bytes[6]);
      $fatal(1, "xcheck id read");
    end
    check_complete();
  end

endmodule
