// ============================================================================
// peak_list.sv
// Four largest energy candidates in descending order
// ============================================================================

module peak_list (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,
  input  logic [15:0]  floor,
  input  logic         candidate_valid,
  input  logic [15:0]  candidate_energy,
  input  logic [7:0]   candidate_timing,
  input  logic [1:0]   candidate_pss,
  input  logic [1:0]   candidate_doppler,
  output logic [127:0] peaks
);

  logic        entry_valid   [4];
  logic [15:0] entry_energy  [4];
  logic [7:0]  entry_timing  [4];
  logic [1:0]  entry_pss     [4];
  logic [1:0]  entry_doppler [4];
  logic [3:0]  stays;
  logic [3:0]  lands;

  // --------------------------------------------------------------------------
  // Insertion
  // --------------------------------------------------------------------------

  // A candidate below the floor leaves the list as it is. The floor compare
  // runs beside the entry compares and only gates the update.
  logic above_floor;

  assign above_floor = candidate_energy >= floor;

  // An entry of equal value stays ahead of the candidate, so ties keep the
  // earlier one. The list is sorted, so stays is a run of ones from entry 0
  // and the candidate lands just after the run.
  for (genvar index = 0; index < 4; index++) begin : g_compare
    assign stays[index] = entry_valid[index] && entry_energy[index] >= candidate_energy;
  end

  assign lands = ~stays & {stays[2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      for (int index = 0; index < 4; index++) begin
        entry_valid[index]   <= 1'b0;
        entry_energy[index]  <= 16'd0;
        entry_timing[index]  <= 8'd0;
        entry_pss[index]     <= 2'd0;
        entry_doppler[index] <= 2'd0;
      end
    end else if (candidate_valid && above_floor) begin
      for (int index = 3; index > 0; index--) begin
        if (lands[index]) begin
          entry_valid[index]   <= 1'b1;
          entry_energy[index]  <= candidate_energy;
          entry_timing[index]  <= candidate_timing;
          entry_pss[index]     <= candidate_pss;
          entry_doppler[index] <= candidate_doppler;
        end else if (!stays[index]) begin
          entry_valid[index]   <= entry_valid[index - 1];
          entry_energy[index]  <= entry_energy[index - 1];
          entry_timing[index]  <= entry_timing[index - 1];
          entry_pss[index]     <= entry_pss[index - 1];
          entry_doppler[index] <= entry_doppler[index - 1];
        end
      end

      if (lands[0]) begin
        entry_valid[0]   <= 1'b1;
        entry_energy[0]  <= candidate_energy;
        entry_timing[0]  <= candidate_timing;
        entry_pss[0]     <= candidate_pss;
        entry_doppler[0] <= candidate_doppler;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register format
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < 4; index++) begin : g_format
    assign peaks[32 * index +: 32] = {entry_valid[index],
                                      3'd0,
                                      entry_doppler[index],
                                      entry_pss[index],
                                      entry_timing[index],
                                      entry_energy[index]};
  end

endmodule
