// ============================================================================
// scan_shift_tb.sv
// Shift of every scan chain in the gate netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAIN_COUNT    = 16;
  localparam real TESTER_PERIOD  = 10.0;
  localparam int  EXTRA_CYCLES   = 64;
  localparam int  MAX_CYCLES     = 16384;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        tester_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        state_in_ready;
  logic [63:0] state_out_data;
  logic        state_out_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        results_irq;

  // One tester clock on all three clock pins, as in shift mode
  ernak_mgs dut (
    .core_clk        (tester_clk),
    .core_rst_n      (1'b1),
    .dfe_clk         (tester_clk),
    .dfe_rst_n       (1'b1),
    .ring_clk        (tester_clk),
    .ring_rst_n      (1'b1),
    .dfe_data        (64'd0),
    .dfe_valid       (1'b0),
    .state_in_data   (64'd0),
    .state_in_valid  (1'b0),
    .state_in_ready  (state_in_ready),
    .state_out_data  (state_out_data),
    .state_out_valid (state_out_valid),
    .state_out_ready (1'b0),
    .ring_in_data    (8'd0),
    .ring_in_valid   (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .results_irq     (results_irq),
    .frame_strobe    (1'b0),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Chain lengths and patterns
  // ==========================================================================

  logic [31:0] chain_length [CHAIN_COUNT];
  logic [15:0] pattern      [MAX_CYCLES + 1];
  logic [15:0] observed     [MAX_CYCLES + 1];
  string       length_file;
  int          seed;
  int          cycles;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Pattern n is applied before rising edge n and the outputs are sampled at
  // the falling edge after it. The flops start unknown, so a chain of length
  // L shows X at its output up to edge L - 1 and the first bit after edge L.
  initial begin : shift
    int   longest;
    int   failures;
    int   total_flops;
    int   length;
    int   known_edge;
    int   mismatches;
    int   first_mismatch;
    bit   inverted;
    logic expected;
    logic [15:0] sample;
    logic [15:0] stimulus;
    int   k;
    int   n;

    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("SHIFT FAIL no +lengths=FILE given");
      $fatal(1, "no length file");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (k = 0; k < CHAIN_COUNT; k++) begin
      chain_length[k] = 'x;
    end
    $readmemh(length_file, chain_length);

    longest = 0;
    total_flops = 0;
    for (k = 0; k < CHAIN_COUNT; k++) begin
      if ($isunknown(chain_length[k]) || chain_length[k] == 0) begin
        $display("SHIFT FAIL chain %0d has no length in %s", k, length_file);
        $fatal(1, "bad length file");
      end
      total_flops += chain_length[k];
      if (chain_length[k] > longest) begin
        longest = chain_length[k];
      end
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT FAIL chain of %0d flops exceeds the bench limit of %0d cycles", longest, MAX_CYCLES);
      $fatal(1, "chain too long");
    end

    for (n = 1; n <= cycles; n++) begin
      pattern[n] = $random(seed);
    end

    tester_clk = 1'b0;
    scan_in    = pattern[1];
    #(TESTER_PERIOD / 2.0);
    for (n = 1; n <= cycles; n++) begin
      tester_clk = 1'b1;
      #(TESTER_PERIOD / 2.0);
      tester_clk = 1'b0;
      observed[n] = scan_out;
      if (n < cycles) begin
        scan_in = pattern[n + 1];
      end
      #(TESTER_PERIOD / 2.0);
    end

    // Per-chain comparison
    // Each word is copied out before its bit is taken, because Icarus reads a
    // bit select of an array word with two variable indices as X here.
    failures = 0;
    for (k = 0; k < CHAIN_COUNT; k++) begin
      length     = chain_length[k];
      inverted   = length % 2;
      known_edge = 0;

      for (n = cycles; n >= 1; n--) begin
        sample = observed[n];
        if (!$isunknown(sample[k])) begin
          known_edge = n;
        end
      end

      mismatches     = 0;
      first_mismatch = 0;
      for (n = length; n <= cycles; n++) begin
        sample   = observed[n];
        stimulus = pattern[n - length + 1];
        expected = stimulus[k] ^ inverted;
        if (sample[k] !== expected) begin
          mismatches++;
          if (first_mismatch == 0) begin
            first_mismatch = n;
          end
        end
      end

      if (known_edge != length || mismatches != 0) begin
        failures++;
        $display("SHIFT chain %2d  length %4d  %s  first known at edge %0d, %0d of %0d bits wrong from edge %0d",
                 k, length, inverted ? "inverted" : "true    ", known_edge, mismatches,
                 cycles - length + 1, first_mismatch);
      end else begin
        $display("SHIFT chain %2d  length %4d  %s  first known at edge %0d, %0d bits matched",
                 k, length, inverted ? "inverted" : "true    ", known_edge, cycles - length + 1);
      end
    end

    if (failures != 0) begin
      $display("SHIFT FAIL %0d of %0d chains wrong after %0d shift cycles", failures, CHAIN_COUNT, cycles);
    end else begin
      $display("SHIFT PASS %0d chains, %0d flops, %0d shift cycles", CHAIN_COUNT, total_flops, cycles);
    end
    $finish;
  end

endmodule
