// ============================================================================
// peak_floor_entry_select.sv
// Hold select of the peak-list entries
// ============================================================================

module peak_floor_entry_select (
  input  logic         hold,
  input  logic [115:0] entry_n,
  input  logic [115:0] entry_next,
  output logic [115:0] entry_patched
);

  assign entry_patched = hold ? ~entry_n : entry_next;

endmodule
