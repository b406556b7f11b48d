// ============================================================================
// xcheck_tb.sv
// Four-state reset check of the top level
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  import xcheck_state::*;

  `include "xcheck_common.svh"

  // ==========================================================================
  // Bench outputs
  // ==========================================================================

  function automatic void check_core_outputs();
    if ($isunknown(scan_out)) begin
      unknown_output("scan_out", scan_out);
    end
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    run_reset_sequence();
    check_unknowns("clock-gate or macro controls");
    check_complete();
  end

endmodule
