// ============================================================================
// lane_gate_tb.sv
// Top-level testbench with correlator lane-gate checks
// ============================================================================

module lane_gate_tb;

  ernak_mgs_tb bench ();

  // --------------------------------------------------------------------------
  // Probes inside the design
  // --------------------------------------------------------------------------

  logic [bench.LANE_GROUPS-1:0] enable;

  for (genvar g = 0; g < bench.LANE_GROUPS; g++) begin : g_group
    assign enable[g] = bench.dut.u_correlator.g_group[g].u_group.u_clock_gate.enable;
  end

  // --------------------------------------------------------------------------
  // Check at every core_clk probe
  // --------------------------------------------------------------------------

  // The bench clears its error count at time zero, so the size check waits
  // for the first probe.
  initial begin
    bench.lane_gates_attached = 1'b1;
    @(posedge bench.core_probe);
    if (bench.dut.LANES != bench.LANES) begin
      bench.fail($sformatf("the design has %0d lanes, the bench expects %0d",
                           bench.dut.LANES, bench.LANES));
    end
  end

  always @(posedge bench.core_probe) begin
    bench.check_lane_gates(enable, bench.dut.core_reset, bench.dut.search_start,
                           bench.dut.search_abort, bench.dut.stream_done);
  end

endmodule
