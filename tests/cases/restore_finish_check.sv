// ============================================================================
// restore_finish_check.sv
// Restore bookkeeping facts of the serving-state engine
// ============================================================================

// Bound into serving_state. The last claim says that push_index never meets
// word_limit outside a restore while busy or gap_end_seen is set, so the
// restore_active term of restore_finish can be dropped without changing any
// register. The other claims make it inductive.
module restore_finish_check (
  input logic       clk,
  input logic       reset,
  input logic       busy,
  input logic       gap_end_seen,
  input logic       restore_active,
  input logic [7:0] word_limit,
  input logic [7:0] push_index,
  input logic [7:0] read_address,
  input logic       read_issued,
  input logic       read_returned,
  input logic       read_valid
);

  logic       first = 1'b1;
  logic [7:0] in_flight;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign in_flight = 8'(read_issued) + 8'(read_returned) + 8'(read_valid);

  always_comb begin
    if (first) begin
`ifndef NO_RESET
      assume (reset);
`endif
    end else begin
      // Flags
      assert (busy || !restore_active);
      assert (busy || !gap_end_seen);
      assert (restore_active || !(read_issued || read_returned || read_valid));

      // Counts
      assert (!busy || (word_limit >= 8'd2 && word_limit <= 8'd128));
      assert (!busy || restore_active || (push_index == 8'd0 && read_address == 8'd0));
      assert (!restore_active || (push_index <= read_address && read_address <= word_limit
                                  && read_address - push_index == in_flight));

      // Finish outside a restore
      assert (restore_active || push_index != word_limit || (!busy && !gap_end_seen));
    end
  end

endmodule

bind serving_state restore_finish_check u_restore_finish_check (.*);
