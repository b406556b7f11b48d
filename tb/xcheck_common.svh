// ============================================================================
// xcheck_common.svh
// Clocks, stimulus and sequence of the reset checks
// ============================================================================

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD_NS    = 0.9042;
  localparam real RING_PERIOD_NS    = 4.0;
  localparam real RING_START_NS     = 1.3;
  localparam int  CORE_RESET_CYCLES = 40;
  localparam int  DFE_RESET_CYCLES  = 5;
  localparam int  RING_RESET_CYCLES = 5;
  localparam int  SEQUENCE_CYCLES   = 5000;
  localparam int  WATCHDOG_CYCLES   = 8000;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_COMMAND     = 8'h01;
  localparam logic [7:0] REG_WINDOW_MASK = 8'h03;
  localparam logic [7:0] REG_GAP_START   = 8'h04;
  localparam logic [7:0] REG_GAP_LENGTH  = 8'h05;
  localparam logic [7:0] REG_WIN_START0  = 8'h06;
  localparam logic [7:0] REG_STATE_WORDS = 8'h0E;
  localparam logic [7:0] REG_IRQ_CLEAR   = 8'h2A;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        dfe_clk;
  logic        dfe_rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [63:0] dfe_data;
  logic        dfe_valid;
  logic [63:0] state_in_data;
  logic        state_in_valid;
  logic        state_in_ready;
  logic [63:0] state_out_data;
  logic        state_out_valid;
  logic        state_out_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        results_irq;
  logic        frame_strobe;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ernak_mgs dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .dfe_clk         (dfe_clk),
    .dfe_rst_n       (dfe_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .dfe_data        (dfe_data),
    .dfe_valid       (dfe_valid),
    .state_in_data   (state_in_data),
    .state_in_valid  (state_in_valid),
    .state_in_ready  (state_in_ready),
    .state_out_data  (state_out_data),
    .state_out_valid (state_out_valid),
    .state_out_ready (state_out_ready),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .results_irq     (results_irq),
    .frame_strobe    (frame_strobe),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // dfe_clk rises with every ninth core_clk rising edge
  initial begin : core_clock
    longint half_index;

    core_clk   = 1'b0;
    dfe_clk    = 1'b0;
    half_index = 0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      half_index++;
      core_clk = (half_index % 2 == 0);
      if (half_index % 18 == 0) begin
        dfe_clk = 1'b1;
      end else if (half_index % 18 == 9) begin
        dfe_clk = 1'b0;
      end
    end
  end

  initial begin : ring_clock
    ring_clk = 1'b0;
    #(RING_START_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Outputs are sampled at the falling edge of their own clock, half a cycle
  // after they change. Each bench adds its own core_clk outputs in
  // check_core_outputs.
  bit      core_checking  = 1'b0;
  bit      ring_checking  = 1'b0;
  int      output_unknowns = 0;
  longint  core_cycles    = 0;
  bit      ready_seen     = 1'b0;
  bit      restore_seen   = 1'b0;
  bit      forward_seen   = 1'b0;
  bit      irq_seen       = 1'b0;

  function automatic void unknown_output(string name, logic [15:0] value);
    output_unknowns++;
    if (output_unknowns <= 20) begin
      $display("XCHECK unknown at %0t: %s = %b", $time, name, value);
    end
  endfunction

  always @(negedge core_clk) begin
    core_cycles++;
    if (core_checking) begin
      if ($isunknown(state_in_ready)) begin
        unknown_output("state_in_ready", {15'd0, state_in_ready});
      end
      if ($isunknown(state_out_valid)) begin
        unknown_output("state_out_valid", {15'd0, state_out_valid});
      end
      check_core_outputs();
      ready_seen   |= state_in_ready === 1'b1;
      restore_seen |= state_out_valid === 1'b1;
    end
    if (core_cycles > WATCHDOG_CYCLES) begin
      $display("XCHECK FAIL watchdog after %0d core_clk cycles", WATCHDOG_CYCLES);
      $fatal(1, "xcheck watchdog");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      if ($isunknown(ring_out_valid)) begin
        unknown_output("ring_out_valid", {15'd0, ring_out_valid});
      end
      if ($isunknown(results_irq)) begin
        unknown_output("results_irq", {15'd0, results_irq});
      end
      if (ring_out_valid !== 1'b0 && $isunknown(ring_out_data)) begin
        unknown_output("ring_out_data", {8'd0, ring_out_data});
      end
      forward_seen |= ring_out_valid === 1'b1;
      irq_seen     |= results_irq === 1'b1;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Random DFE samples, valid most of the time
  always @(negedge dfe_clk) begin
    dfe_valid = ($urandom_range(99, 0) < 90);
    dfe_data  = {$urandom, $urandom};
  end

  task automatic ring_frame(input bit write, input logic [7:0] address, input logic [31:0] data);
    logic [7:0] frame_bytes [7];

    frame_bytes[0] = {3'b000, write, 4'd0};
    frame_bytes[1] = address;
    frame_bytes[2] = data[7:0];
    frame_bytes[3] = data[15:8];
    frame_bytes[4] = data[23:16];
    frame_bytes[5] = data[31:24];
    frame_bytes[6] = 8'h00;
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = frame_bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;

    // Room for the transfer of a core register
    repeat (16) @(negedge ring_clk);
  endtask

  // The tracking block always has a word on offer
  always @(negedge core_clk) begin
    state_in_valid = 1'b1;
    state_in_data  = {$urandom, $urandom};
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  bit start_unknown;

  task automatic run_reset_sequence();
    real core_release_ns;
    real dfe_release_ns;
    real ring_release_ns;
    real last_release_ns;

    core_release_ns = real'(CORE_RESET_CYCLES) * CORE_PERIOD_NS;
    dfe_release_ns  = real'(DFE_RESET_CYCLES) * 9.0 * CORE_PERIOD_NS;
    ring_release_ns = real'(RING_RESET_CYCLES) * RING_PERIOD_NS;
    last_release_ns = dfe_release_ns;
    if (core_release_ns > last_release_ns) begin
      last_release_ns = core_release_ns;
    end
    if (ring_release_ns > last_release_ns) begin
      last_release_ns = ring_release_ns;
    end

    // Every input is known from time 0, while every flop and memory starts
    // unknown. The self-test with XCHECK_HOLD_CORE_RESET holds core_rst_n
    // high, so the core never resets.
    core_rst_n      = 1'b0;
    dfe_rst_n       = 1'b0;
    ring_rst_n      = 1'b0;
`ifdef XCHECK_HOLD_CORE_RESET
    core_rst_n      = 1'b1;
`endif
    dfe_valid       = 1'b0;
    dfe_data        = '0;
    state_in_valid  = 1'b0;
    state_in_data   = '0;
    state_out_ready = 1'b1;
    ring_in_valid   = 1'b0;
    ring_in_data    = 8'h00;
    frame_strobe    = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;

    // Before the first edge the outputs must be unknown, or the run proves
    // nothing about the reset
    #(0.2);
    start_unknown = $isunknown({state_in_ready, state_out_valid, ring_out_valid, results_irq});

    // Minimum-length resets from time 0, clocks running
    fork
      begin
        #(core_release_ns - 0.2);
        core_rst_n = 1'b1;
      end
      begin
        #(dfe_release_ns - 0.2);
        dfe_rst_n = 1'b1;
      end
      begin
        #(ring_release_ns - 0.2);
        ring_rst_n = 1'b1;
      end
    join

    // Each reset has acted by the end of its minimum length
    @(negedge ring_clk);
    core_checking = 1'b1;
    ring_checking = 1'b1;
    check_active  = 1'b1;
    $display("XCHECK resets released by %0.1f ns, checking from %0t", last_release_ns, $time);

    // A short gap with one window and two state words, then its report
    repeat (8) @(negedge ring_clk);
    ring_frame(1'b0, REG_ID, 32'h0);
    ring_frame(1'b1, REG_GAP_START, 32'd60);
    ring_frame(1'b1, REG_GAP_LENGTH, 32'd1500);
    ring_frame(1'b1, REG_WINDOW_MASK, 32'h1);
    ring_frame(1'b1, REG_WIN_START0, 32'd200);
    ring_frame(1'b1, REG_STATE_WORDS, 32'd2);
    ring_frame(1'b1, REG_COMMAND, 32'h1);
    @(negedge core_clk);
    frame_strobe = 1'b1;
    @(negedge core_clk);
    frame_strobe = 1'b0;
    wait (results_irq === 1'b1 || core_cycles > SEQUENCE_CYCLES);
    ring_frame(1'b1, REG_IRQ_CLEAR, 32'h1);
    repeat (40) @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic check_unknowns(input string controls);
    if (!start_unknown) begin
      $display("XCHECK FAIL the outputs were known before any clock edge, so the run is not four-state");
      $fatal(1, "xcheck not four-state");
    end
    if (output_unknowns != 0 || pin_unknowns != 0) begin
      $display("XCHECK FAIL %0d unknown control outputs and %0d unknown %s after reset",
               output_unknowns, pin_unknowns, controls);
      $fatal(1, "xcheck unknowns");
    end
  endtask

  task automatic check_complete();
    if (!(ready_seen && restore_seen && forward_seen && irq_seen)) begin
      $display("XCHECK FAIL the sequence did not complete (ready %0b, restore %0b, ring %0b, irq %0b)",
               ready_seen, restore_seen, forward_seen, irq_seen);
      $fatal(1, "xcheck incomplete");
    end
    $display("XCHECK PASS no unknown control output after reset, %0d core_clk cycles simulated", core_cycles);
    $finish;
  endtask
