// ============================================================================
// ernak_mgs_tb.sv
// Self-checking top-level testbench of Ernak-MGS
// ============================================================================

module ernak_mgs_tb;

  import ernak_mgs_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // LANES must equal the design's default, which the bench cannot read.
  localparam int  LANES             = 12;
  localparam int  PASSES            = (256 + LANES - 1) / LANES;
  localparam int  WINDOW_NOMINAL    = 4 * PASSES * (LANES + 256);
  localparam int  WINDOW_LIMIT      = 103 * 1088 * PASSES / 100;
  localparam int  DRAIN_LIMIT       = 200;
  localparam int  RESTORE_LIMIT     = 140;
  localparam int  READY_RISE_LIMIT  = 8;

  localparam int  SIGNAL_PERIOD     = 1026;
  localparam int  OUTPUT_SAMPLES    = 6144;
  localparam int  GOLDEN_WINDOWS    = 3;
  localparam int  SAMPLE_CYCLES     = 144;
  localparam int  WINDOW_SPAN       = 147616;
  localparam int  WINDOW_SPACING    = SIGNAL_PERIOD * SAMPLE_CYCLES;

  localparam int  CORE_RESET_CYCLES = 40;
  localparam int  DFE_RESET_CYCLES  = 5;
  localparam int  RING_RESET_CYCLES = 5;
  localparam int  READY_CYCLES      = 8;

  localparam real RING_PERIOD_NS    = 4.0;
  localparam real PROBE_LEAD_NS     = 0.1;
  localparam real CORE_START_NS     = 1.0;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_COMMAND        = 8'h01;
  localparam logic [7:0] REG_STATUS         = 8'h02;
  localparam logic [7:0] REG_WINDOW_MASK    = 8'h03;
  localparam logic [7:0] REG_GAP_START      = 8'h04;
  localparam logic [7:0] REG_GAP_LENGTH     = 8'h05;
  localparam logic [7:0] REG_WIN_START0     = 8'h06;
  localparam logic [7:0] REG_DFE_GAIN       = 8'h0A;
  localparam logic [7:0] REG_DOPPLER_BASE   = 8'h0B;
  localparam logic [7:0] REG_DOPPLER_STEP   = 8'h0C;
  localparam logic [7:0] REG_ENERGY_SHIFT   = 8'h0D;
  localparam logic [7:0] REG_STATE_WORDS    = 8'h0E;
  localparam logic [7:0] REG_TIMING_ADV_LO  = 8'h0F;
  localparam logic [7:0] REG_TIMING_ADV_HI  = 8'h10;
  localparam logic [7:0] REG_PHASE_ADV      = 8'h11;
  localparam logic [7:0] REG_ENERGY_ADDR    = 8'h12;
  localparam logic [7:0] REG_ENERGY_DATA_LO = 8'h13;
  localparam logic [7:0] REG_ENERGY_DATA_HI = 8'h14;
  localparam logic [7:0] REG_ENERGY_STATUS  = 8'h15;
  localparam logic [7:0] REG_PEAK_FLOOR     = 8'h16;
  localparam logic [7:0] REG_REPORT_STATUS  = 8'h20;
  localparam logic [7:0] REG_PEAK0          = 8'h21;
  localparam logic [7:0] REG_STAMP0         = 8'h25;
  localparam logic [7:0] REG_SEARCH_CYCLES  = 8'h29;
  localparam logic [7:0] REG_IRQ_CLEAR      = 8'h2A;

  localparam logic [31:0] ID_VALUE          = 32'h4D475331;

  localparam logic [31:0] COMMAND_ARM       = 32'h1;
  localparam logic [31:0] COMMAND_DISARM    = 32'h2;
  localparam logic [31:0] COMMAND_NEW_ACCUM = 32'h4;

  localparam int STATUS_ARMED          = 0;
  localparam int STATUS_GAP_ACTIVE     = 1;
  localparam int STATUS_SEARCH_ACTIVE  = 2;
  localparam int STATUS_WRITE_BUSY     = 4;
  localparam int STATUS_ENERGY_PENDING = 5;
  localparam int STATUS_IRQ            = 6;

  localparam int REPORT_FRESH = 14;

  localparam logic [7:0] FRAME_ACK  = 8'h01;
  localparam logic [7:0] FRAME_ERR  = 8'h02;
  localparam logic [7:0] FRAME_BUSY = 8'h04;

  typedef struct packed {
    logic [23:0]       gap_start;
    logic [23:0]       gap_length;
    logic [3:0][23:0]  win_start;
    logic [3:0]        window_mask;
    logic [31:0]       state_words;
    logic [63:0]       timing_advance;
    logic [31:0]       phase_advance;
    logic [2:0]        gain;
    logic [31:0]       doppler_base;
    logic [31:0]       doppler_step;
    logic [4:0]        energy_shift;
  } gap_config_t;

  typedef logic [7:0] frame_t [16];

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
  // Run state
  // ==========================================================================

  string  test_name;
  real    core_period_ns;
  int     errors          = 0;
  longint watchdog_cycles = 0;
  bit     monitors_on     = 1'b0;

  longint core_cycle;
  int     core_low_edges;
  int     ring_low_edges;
  int     ring_high_edges;
  int     dfe_high_edges;
  logic   core_probe;
  logic   ring_probe;

  // Bench data
  logic [31:0] params          [13];
  logic [63:0] signal_words    [2][SIGNAL_PERIOD];
  logic [63:0] signal_file     [SIGNAL_PERIOD];
  logic [63:0] signal_file_p   [SIGNAL_PERIOD];
  logic [31:0] frontend_data   [3][OUTPUT_SAMPLES];
  logic [63:0] golden_words    [GOLDEN_WINDOWS * WINDOW_WORDS];
  logic [63:0] golden_energy   [GOLDEN_WINDOWS * PSS_COUNT * HYPOTHESES];
  logic [31:0] golden_peaks    [GOLDEN_WINDOWS * 4];
  logic [31:0] golden_params   [GOLDEN_WINDOWS * 8];
  logic [15:0] nco_file        [256];
  logic [7:0]  pss_file        [256];
  logic [31:0] frontend_file_w [OUTPUT_SAMPLES];
  logic [31:0] frontend_file_e [OUTPUT_SAMPLES];
  logic [31:0] frontend_file_p [OUTPUT_SAMPLES];

  int          workload_gain;
  int          workload_shift;
  int          energy_gain;
  int          energy_shift;
  int          first_aligned;
  int          peak_gain;
  int          peak_shift;
  logic [31:0] doppler_base;
  logic [31:0] doppler_step;

  // DFE stream
  int          signal_source;
  int          dfe_valid_percent;
  longint      input_count;
  longint      input_last_edge;
  longint      sample_edge [OUTPUT_SAMPLES];

  // Serving-state port plan
  bit          in_plan;
  bit          out_plan;
  longint      plan_start_edge;
  longint      plan_end_edge;
  int          plan_words;
  logic [63:0] in_words  [192];
  logic [63:0] out_words [128];
  int          in_offer;
  int          in_valid_percent;
  longint      in_offer_edge;
  bit          in_idle_valid;
  bit          in_withdraw;
  int          out_ready_percent;
  int          in_taken;
  int          out_taken;
  bit          in_ready_seen;
  bit          in_late_reported;
  longint      in_done_edge;
  longint      out_done_edge;
  bit          in_transfer_flag;
  bit          out_hold_pending;
  logic [63:0] out_hold_data;

  // Ring and interrupt
  bit          irq_expected;
  bit          irq_may_fall;
  bit          irq_previous;
  int          irq_rises;
  int          gap_irq_base;
  longint      irq_rise_cycle;
  bit          ring_busy = 1'b0;

  // Search expectations
  bit          fresh_pending;
  longint      last_restore_cycles;

  // Lane clock gates
  localparam int LANE_GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  bit          lane_gates_attached = 1'b0;
  bit          lane_gates_synced   = 1'b0;
  bit          model_busy          = 1'b0;
  longint      closed_gate_checks  = 0;
  longint      open_gate_checks    = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic finish_run();
    if (lane_gates_attached) begin
      note($sformatf("lane clock gates: %0d closed and %0d open group cycles checked",
                     closed_gate_checks, open_gate_checks));
      check(closed_gate_checks > 0 && open_gate_checks > 0,
            "lane clock gates: the run did not check both states");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime / 1.0ns, core_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("INFO  at %0.3f ns, core cycle %0d: %s", $realtime / 1.0ns, core_cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  always @(posedge core_clk) begin
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // ==========================================================================
  // Lane clock gates
  // ==========================================================================

  // This bench does not reach inside the design. The lane gate bench wraps it,
  // sets lane_gates_attached and calls this at every core_clk probe with the
  // gate enables and search events. Checks start once the core reset has
  // been seen, because the busy flag is unknown before it.
  function automatic void check_lane_gates(logic [LANE_GROUPS-1:0] enable, logic core_reset,
                                           logic start, logic abort, logic done);
    bit expected_open;

    if (core_reset === 1'b1) begin
      lane_gates_synced = 1'b1;
    end
    if (!lane_gates_synced) begin
      return;
    end

    expected_open = lane_gates_open(core_reset, model_busy, done);
    for (int g = 0; g < LANE_GROUPS; g++) begin
      if (expected_open) begin
        open_gate_checks++;
      end else begin
        closed_gate_checks++;
      end
      if (enable[g] !== expected_open) begin
        fail($sformatf("lane group %0d clock gate enable %b, expected %b (busy %b, core reset %b)",
                       g, enable[g], expected_open, model_busy && !done, core_reset));
      end
    end
    model_busy = busy_after_edge(model_busy, core_reset, start, abort, done);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic wait_until_ns(real target);
    real now = $realtime / 1.0ns;
    if (target > now) begin
      #((target - now) * 1.0ns);
    end
  endtask

  // While core_clock_held is set, core_clk and dfe_clk stop before the next
  // core_clk rising edge. They resume half a period after it clears, in the
  // same phase relation.
  bit core_clock_held = 1'b0;

  // Inputs are driven at falling edges and every pin is sampled by the
  // probes 0.1 ns before a rising edge, so no check depends on the order in
  // which processes run at an edge.
  initial begin : core_clock_generator
    longint half_index;
    real    half;
    real    origin;

    core_clk   = 1'b0;
    dfe_clk    = 1'b0;
    core_probe = 1'b0;
    if (!$value$plusargs("period_ns=%f", half)) begin
      half = 0.9042;
    end
    half = half / 2.0;
    half_index = 0;
    origin = CORE_START_NS;

    // Edge k at origin + k x half: even k rise, dfe_clk on every 18th
    forever begin
      if (half_index % 2 == 0) begin
        wait_until_ns(origin + real'(half_index) * half - PROBE_LEAD_NS);
        if (core_clock_held) begin
          wait (!core_clock_held);
          origin = $realtime / 1.0ns + half + PROBE_LEAD_NS - real'(half_index) * half;
          wait_until_ns(origin + real'(half_index) * half - PROBE_LEAD_NS);
        end
        core_probe = 1'b1;
      end
      wait_until_ns(origin + real'(half_index) * half);
      core_probe = 1'b0;
      core_clk   = (half_index % 2 == 0);
      if (half_index % 18 == 0) begin
        dfe_clk = 1'b1;
      end else if (half_index % 18 == 9) begin
        dfe_clk = 1'b0;
      end
      half_index++;
    end
  end

  initial begin : ring_clock_generator
    longint half_index;
    real    start;

    ring_clk   = 1'b0;
    ring_probe = 1'b0;
    start = 0.3 + real'($urandom_range(0, 3999)) / 1000.0;
    half_index = 0;
    forever begin
      if (half_index % 2 == 0) begin
        wait_until_ns(start + real'(half_index) * RING_PERIOD_NS / 2.0 - PROBE_LEAD_NS);
        ring_probe = 1'b1;
      end
      wait_until_ns(start + real'(half_index) * RING_PERIOD_NS / 2.0);
      ring_probe = 1'b0;
      ring_clk   = (half_index % 2 == 0);
      half_index++;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n) begin
      core_low_edges = 0;
    end else begin
      core_low_edges++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_high_edges++;
      ring_low_edges = 0;
    end else begin
      ring_low_edges++;
      ring_high_edges = 0;
    end
  end

  always @(posedge dfe_clk) begin
    if (dfe_rst_n) begin
      dfe_high_edges++;
    end else begin
      dfe_high_edges = 0;
    end
  end

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Returns at the negedge before edge number `edge_number`.
  task automatic wait_for_edge(longint edge_number);
    @(negedge core_clk);
    while (core_cycle + 1 < edge_number) begin
      @(negedge core_clk);
    end
  endtask

  // ==========================================================================
  // DFE stream
  // ==========================================================================

  // Counting starts with the sample taken at the third dfe_clk edge after
  // dfe_rst_n rises. A sample driven at a dfe_clk falling edge is taken five
  // core_clk edges later.
  always @(negedge dfe_clk) begin
    bit      counting;
    longint  output_index;

    counting = dfe_rst_n && dfe_high_edges >= 2;
    if (!counting) begin
      input_count = 0;
    end
    if ($urandom_range(99, 0) < dfe_valid_percent) begin
      dfe_valid = 1'b1;
      if (counting) begin
        dfe_data = signal_words[signal_source][(input_count >> 4) % SIGNAL_PERIOD];
        input_last_edge = core_cycle + 5;
        if (input_count % 16 == 15) begin
          output_index = input_count >> 4;
          if (output_index < OUTPUT_SAMPLES) begin
            sample_edge[output_index] = core_cycle + 5;
          end
        end
        input_count++;
      end else begin
        dfe_data = {$urandom, $urandom};
      end
    end else begin
      dfe_valid = 1'b0;
      dfe_data  = {$urandom, $urandom};
    end
  end

  // Edge at which input sample `count` should be taken, with `percent` of
  // the cycles valid from now on.
  function automatic longint predicted_input_edge(longint count, int percent);
    real cycles_per_sample = 9.0 * 100.0 / real'(percent);
    return input_last_edge + longint'(real'(count - (input_count - 1)) * cycles_per_sample);
  endfunction

  // ==========================================================================
  // Serving-state port
  // ==========================================================================

  always @(negedge core_clk) begin
    // Tracking side: valid stays up with the same word until it is taken.
    // Words offered beyond N are withdrawn when a new plan is made, which a
    // real sender may not do, so that the next snapshot starts with its own
    // word.
    if (in_withdraw) begin
      state_in_valid = 1'b0;
      in_withdraw    = 1'b0;
    end else if (state_in_valid && !in_transfer_flag && (in_plan || in_idle_valid)) begin
      state_in_valid = 1'b1;
    end else if (in_plan && in_taken < in_offer && core_cycle + 1 >= in_offer_edge
                 && $urandom_range(99, 0) < in_valid_percent) begin
      state_in_valid = 1'b1;
      state_in_data  = in_words[in_taken];
    end else if (!in_plan && in_idle_valid) begin
      state_in_valid = 1'b1;
      state_in_data  = {$urandom, $urandom};
    end else begin
      state_in_valid = 1'b0;
      state_in_data  = {$urandom, $urandom};
    end
    in_transfer_flag = 1'b0;

    state_out_ready = ($urandom_range(99, 0) < out_ready_percent);
  end

  always @(posedge core_probe) begin
    longint edge_number;
    bit     unsure;
    bit     quiet;
    bit     out_transfer;

    edge_number = core_cycle + 1;
    unsure = !core_rst_n && core_low_edges < 6;
    quiet  = !core_rst_n && core_low_edges >= 6;

    if (!monitors_on || unsure) begin
      in_transfer_flag = state_in_valid && state_in_ready;
      out_hold_pending = 1'b0;
    end else if (quiet) begin
      check(!state_in_ready, "state_in_ready high while core_clk is in reset");
      check(!state_out_valid, "state_out_valid high while core_clk is in reset");
      in_transfer_flag = 1'b0;
      out_hold_pending = 1'b0;
    end else begin

      // Snapshot
      if (state_in_ready) begin
        if (!(in_plan && edge_number > plan_start_edge && in_taken < plan_words)) begin
          fail($sformatf("state_in_ready high at edge %0d outside a snapshot (plan %0d, gap start %0d, taken %0d of %0d)",
                         edge_number, in_plan, plan_start_edge, in_taken, plan_words));
        end else begin
          in_ready_seen = 1'b1;
        end
      end
      if (in_plan && !in_ready_seen && !in_late_reported
          && edge_number > plan_start_edge + READY_RISE_LIMIT + 1) begin
        in_late_reported = 1'b1;
        fail($sformatf("state_in_ready not raised within %0d cycles of the gap start edge %0d",
                       READY_RISE_LIMIT, plan_start_edge));
      end
      in_transfer_flag = state_in_valid && state_in_ready;
      if (in_transfer_flag && in_plan && in_taken < plan_words) begin
        in_taken++;
        if (in_taken == plan_words) begin
          in_done_edge = edge_number;
        end
      end

      // Restore
      out_transfer = state_out_valid && state_out_ready;
      if (out_hold_pending) begin
        if (!state_out_valid) begin
          fail("state_out_valid fell before its word was taken");
        end else if (state_out_data !== out_hold_data) begin
          fail("state_out_data changed while waiting for ready");
        end
      end
      if (state_out_valid) begin
        if (!(out_plan && edge_number > plan_end_edge && in_taken == plan_words
              && edge_number > in_done_edge && out_taken < plan_words)) begin
          fail($sformatf("state_out_valid high at edge %0d outside a restore (plan %0d, gap end %0d, taken in %0d, out %0d of %0d)",
                         edge_number, out_plan, plan_end_edge, in_taken, out_taken, plan_words));
        end else begin
          if (out_transfer) begin
            if (state_out_data !== out_words[out_taken]) begin
              fail($sformatf("restore word %0d is %h, expected %h (saved %h)", out_taken, state_out_data,
                             out_words[out_taken], in_words[out_taken]));
            end
            out_taken++;
            if (out_taken == plan_words) begin
              out_done_edge = edge_number;
            end
          end
        end
      end
      out_hold_pending = state_out_valid && !out_transfer;
      out_hold_data    = state_out_data;
    end
  end

  function automatic void clear_state_plan();
    in_plan          = 1'b0;
    out_plan         = 1'b0;
    in_taken         = 0;
    out_taken        = 0;
    in_ready_seen    = 1'b0;
    in_late_reported = 1'b0;
    in_done_edge     = 0;
    out_done_edge    = 0;
  endfunction

  // Random state words, the expected restore and the offer pattern. `extra`
  // words are offered beyond N and must never be taken.
  function automatic void plan_state(int words, logic [63:0] timing_advance,
                                     logic [23:0] phase_advance, int extra,
                                     int valid_percent, int ready_percent);
    clear_state_plan();
    in_withdraw = 1'b1;
    plan_words = words;
    in_offer   = words + extra;
    for (int i = 0; i < words + extra; i++) begin
      in_words[i] = {$urandom, $urandom};
    end
    for (int i = 0; i < words; i++) begin
      out_words[i] = advance_word(i, in_words[i], timing_advance, phase_advance);
    end
    in_valid_percent  = valid_percent;
    out_ready_percent = ready_percent;
  endfunction

  // ==========================================================================
  // Ring monitor
  // ==========================================================================

  // A byte counts as taken only when the node is out of reset at its edge,
  // so a run cut by a ring reset restarts where the node sees it again.
  bit         history_taken    [4];
  logic [7:0] history_data     [4];
  int         history_position [4];
  logic [7:0] history_header   [4];

  always @(posedge ring_probe) begin
    bit         quiet;
    logic [7:0] expected;
    bit         addressed;
    bit         read_frame;
    int         position;

    for (int i = 3; i > 0; i--) begin
      history_taken[i]    = history_taken[i - 1];
      history_data[i]     = history_data[i - 1];
      history_position[i] = history_position[i - 1];
      history_header[i]   = history_header[i - 1];
    end
    history_taken[0] = ring_in_valid && ring_rst_n && ring_high_edges >= 2;
    history_data[0]  = ring_in_data;
    if (history_taken[0]) begin
      history_position[0] = history_taken[1] ? history_position[1] + 1 : 0;
      history_header[0]   = history_taken[1] ? history_header[1] : ring_in_data;
    end else begin
      history_position[0] = 0;
      history_header[0]   = 8'h00;
    end

    if (monitors_on) begin
      quiet = !ring_rst_n && ring_low_edges >= 4;
      if (quiet) begin
        check(!ring_out_valid, "ring_out_valid high while ring_clk is in reset");
        check(!results_irq, "results_irq high while ring_clk is in reset");
      end else if (ring_rst_n && ring_high_edges >= 5) begin

        // Every byte two ring_clk cycles later
        if (ring_out_valid !== history_taken[3]) begin
          fail($sformatf("ring_out_valid %b, expected %b two cycles after the input",
                         ring_out_valid, history_taken[3]));
        end else if (history_taken[3]) begin
          position   = history_position[3];
          addressed  = history_header[3][3:0] == 4'd0;
          read_frame = !history_header[3][4];
          expected   = history_data[3];
          if (position == 0) begin
            expected[3:0] = history_data[3][3:0] - 4'd1;
          end
          if (position >= 2 && position <= 5 && addressed && read_frame) begin
            // read data, checked by the access
          end else if (position == 6 && addressed) begin
            if (ring_out_data[7:3] != 5'd0 || $countones(ring_out_data[2:0]) != 1) begin
              fail($sformatf("status byte %h has not exactly one of ACK, ERR and BUSY", ring_out_data));
            end
          end else if (ring_out_data !== expected) begin
            fail($sformatf("forwarded byte %0d is %h, expected %h", position, ring_out_data, expected));
          end
        end
      end

      // Interrupt
      if (!core_rst_n && core_low_edges >= 30) begin
        check(!results_irq, "results_irq high while core_clk is in reset");
      end
      if (results_irq && !irq_previous) begin
        if (!irq_expected) begin
          fail("results_irq rose with no report due");
        end
        irq_expected   = 1'b0;
        irq_rises++;
        irq_rise_cycle = core_cycle;
      end
      if (!results_irq && irq_previous) begin
        check(irq_may_fall, "results_irq fell before IRQ_CLEAR");
        irq_may_fall = 1'b0;
      end
    end
    irq_previous = results_irq;
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  // One process drives the ring for every access, so the stream loop is
  // built once.
  frame_t     stream_bytes;
  bit         stream_valid       [16];
  int         stream_length;
  frame_t     stream_reply;
  bit         stream_reply_valid [16];
  bit         stream_request = 1'b0;

  always begin
    wait (stream_request);
    for (int m = 0; m < stream_length + 3; m++) begin
      @(negedge ring_clk);
      if (m < stream_length) begin
        ring_in_valid = stream_valid[m];
        ring_in_data  = stream_bytes[m];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data  = 8'($urandom);
      end
      @(posedge ring_probe);
      if (m >= 3) begin
        stream_reply[m - 3]       = ring_out_data;
        stream_reply_valid[m - 3] = ring_out_valid;
      end
    end
    stream_request = 1'b0;
  end

  // Drives `length` cycles of the ring input and returns what the node sent
  // for each of them two cycles later.
  task automatic ring_stream(input frame_t bytes, input bit valid [16], input int length,
                             output frame_t reply, output bit reply_valid [16]);
    wait (!ring_busy);
    ring_busy      = 1'b1;
    stream_bytes   = bytes;
    stream_valid   = valid;
    stream_length  = length;
    stream_request = 1'b1;
    wait (!stream_request);
    reply       = stream_reply;
    reply_valid = stream_reply_valid;
    ring_busy   = 1'b0;
  endtask

  task automatic ring_frame(input frame_t bytes, input int length,
                            output frame_t reply, output bit reply_valid [16]);
    bit valid [16];
    for (int i = 0; i < 16; i++) begin
      valid[i] = (i < length);
    end
    ring_stream(bytes, valid, length, reply, reply_valid);
  endtask

  function automatic frame_t make_frame(bit write, logic [3:0] hop, logic [7:0] address,
                                        logic [31:0] data, logic [7:0] status);
    frame_t bytes;
    for (int i = 0; i < 16; i++) begin
      bytes[i] = 8'($urandom);
    end
    bytes[0] = {3'b000, write, hop};
    bytes[1] = address;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    bytes[6] = status;
    return bytes;
  endfunction

  function automatic string status_name(logic [7:0] status);
    case (status)
      FRAME_ACK:  return "ACK";
      FRAME_ERR:  return "ERR";
      FRAME_BUSY: return "BUSY";
      8'h00:      return "no reply";
      default:    return $sformatf("%h", status);
    endcase
  endfunction

  function automatic bit core_register(logic [7:0] address);
    return (address >= REG_COMMAND && address <= REG_ENERGY_ADDR && address != REG_STATUS)
        || address == REG_PEAK_FLOOR;
  endfunction

  // Register accesses run in one process with their checks, so each call
  // site stays small. A missing reply gives status 0.
  bit          host_request = 1'b0;
  bit          host_busy    = 1'b0;
  bit          host_write;
  logic [7:0]  host_address;
  logic [31:0] host_data;
  logic [31:0] host_value;
  logic [7:0]  host_status;
  bit          host_need_ack;
  bit          host_compare;
  logic [31:0] host_expected;
  string       host_what;

  always begin
    frame_t bytes;
    frame_t reply;
    bit     reply_valid [16];
    bit     complete;

    wait (host_request);
    bytes = make_frame(host_write, 4'd0, host_address, host_data, 8'h00);
    ring_frame(bytes, 7, reply, reply_valid);
    complete = 1'b1;
    for (int i = 0; i < 7; i++) begin
      complete &= reply_valid[i];
    end
    if (!complete) begin
      host_value  = '0;
      host_status = 8'h00;
    end else begin
      host_value  = {reply[5], reply[4], reply[3], reply[2]};
      host_status = reply[6];
      if (reply[0] != {3'b000, host_write, 4'hF}) begin
        fail($sformatf("access header came back as %h", reply[0]));
      end
      if (reply[1] != host_address) begin
        fail($sformatf("access address came back as %h", reply[1]));
      end
      if (host_write && host_value != host_data) begin
        fail($sformatf("write data came back as %h, sent %h", host_value, host_data));
      end
      if (!host_write && host_status != FRAME_ACK && host_value != 32'h0) begin
        fail($sformatf("refused read of %h returned data %h", host_address, host_value));
      end
    end
    if (host_need_ack && host_status != FRAME_ACK) begin
      fail($sformatf("%s of register %h answered %s", host_write ? "write" : "read", host_address,
                     status_name(host_status)));
    end
    if (host_compare && host_value != host_expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", host_what, host_address, host_value,
                     host_expected));
    end

    // A write to a core register is followed by the 12 ring_clk cycles that
    // rule out BUSY from the previous transfer.
    if (host_need_ack && host_write && core_register(host_address)) begin
      ring_wait(9);
    end
    host_request = 1'b0;
  end

  task automatic host_call(input bit write, input logic [7:0] address, input logic [31:0] data,
                           input bit need_ack, input bit compare, input logic [31:0] expected,
                           input string what, output logic [31:0] value, output logic [7:0] status);
    wait (!host_busy);
    host_busy     = 1'b1;
    host_write    = write;
    host_address  = address;
    host_data     = data;
    host_need_ack = need_ack;
    host_compare  = compare;
    host_expected = expected;
    host_what     = what;
    host_request  = 1'b1;
    wait (!host_request);
    value     = host_value;
    status    = host_status;
    host_busy = 1'b0;
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value, output logic [7:0] status);
    host_call(write, address, data, 1'b0, 1'b0, 32'h0, "", value, status);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] status;
    host_call(1'b0, address, 32'h0, 1'b1, 1'b0, 32'h0, "", value, status);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic [7:0]  status;
    host_call(1'b1, address, data, 1'b1, 1'b0, 32'h0, "", value, status);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic [7:0]  status;
    host_call(1'b0, address, 32'h0, 1'b1, 1'b1, expected, what, value, status);
  endtask

  task automatic read_status(output logic [31:0] value);
    read_register(REG_STATUS, value);
  endtask

  task automatic wait_status(input int bit_index, input logic level, input int polls, input string what);
    logic [31:0] value;
    for (int i = 0; i < polls; i++) begin
      read_status(value);
      if (value[bit_index] == level) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d not %b after %0d reads", what, bit_index, level, polls));
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  function automatic bit register_mapped(logic [7:0] address);
    return address <= REG_PEAK_FLOOR || (address >= REG_REPORT_STATUS && address <= REG_IRQ_CLEAR);
  endfunction

  function automatic bit register_read_only(logic [7:0] address);
    return address == REG_ID || address == REG_STATUS
        || (address >= REG_ENERGY_DATA_LO && address <= REG_ENERGY_STATUS)
        || (address >= REG_REPORT_STATUS && address <= REG_SEARCH_CYCLES);
  endfunction

  function automatic logic [31:0] register_reset(logic [7:0] address);
    case (address)
      REG_ID:          return ID_VALUE;
      REG_WINDOW_MASK: return 32'h0000000F;
      REG_STATE_WORDS: return 32'h00000080;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      REG_WINDOW_MASK:   return 32'h0000000F;
      REG_GAP_START,
      REG_GAP_LENGTH,
      REG_WIN_START0,
      REG_WIN_START0 + 8'd1,
      REG_WIN_START0 + 8'd2,
      REG_WIN_START0 + 8'd3,
      REG_PHASE_ADV:     return 32'h00FFFFFF;
      REG_DFE_GAIN:      return 32'h00000007;
      REG_ENERGY_SHIFT:  return 32'h0000001F;
      REG_STATE_WORDS:   return 32'h000000FF;
      REG_ENERGY_ADDR:   return 32'h000003FF;
      REG_PEAK_FLOOR:    return 32'h0000FFFF;
      REG_DOPPLER_BASE,
      REG_DOPPLER_STEP,
      REG_TIMING_ADV_LO,
      REG_TIMING_ADV_HI: return 32'hFFFFFFFF;
      default:           return 32'h0;
    endcase
  endfunction

  task automatic check_config_reset(input string what);
    for (int address = REG_WINDOW_MASK; address <= REG_ENERGY_ADDR; address++) begin
      expect_register(8'(address), register_reset(8'(address)), what);
    end
    expect_register(REG_PEAK_FLOOR, register_reset(REG_PEAK_FLOOR), what);
    expect_register(REG_COMMAND, 32'h0, what);
  endtask

  task automatic check_all_reset(input string what);
    logic [31:0] value;
    expect_register(REG_ID, ID_VALUE, what);
    read_status(value);
    check(value == 32'h0, $sformatf("%s: STATUS reads %h after reset, expected 0", what, value));
    check_config_reset(what);
    for (int address = REG_ENERGY_DATA_LO; address <= REG_ENERGY_STATUS; address++) begin
      expect_register(8'(address), 32'h0, what);
    end
    for (int address = REG_REPORT_STATUS; address <= REG_IRQ_CLEAR; address++) begin
      expect_register(8'(address), 32'h0, what);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A report already on its way may still raise the interrupt until the
  // reset reaches the ring side, 5 core_clk and 4 ring_clk cycles after the
  // core_rst_n pin falls or 4 ring_clk cycles after ring_rst_n.
  task automatic core_reset_pulse(real cycles);
    real grace = 5.0 * core_period_ns + 4.0 * RING_PERIOD_NS;
    clear_state_plan();
    fresh_pending = 1'b1;
    irq_may_fall  = 1'b1;
    core_rst_n = 1'b0;
    #(grace * 1.0ns);
    irq_expected = 1'b0;
    #((cycles * core_period_ns - grace) * 1.0ns);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(real cycles);
    irq_may_fall = 1'b1;
    ring_rst_n = 1'b0;
    #(4.0 * RING_PERIOD_NS * 1.0ns);
    irq_expected = 1'b0;
    #((cycles - 4.0) * RING_PERIOD_NS * 1.0ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic dfe_reset_pulse(real cycles);
    dfe_rst_n = 1'b0;
    #(cycles * 9.0 * core_period_ns * 1.0ns);
    dfe_rst_n = 1'b1;
  endtask

  // Ready for a ring access 8 ring_clk and 8 core_clk cycles after the last
  // reset ends.
  task automatic wait_ready();
    wait (core_rst_n && dfe_rst_n && ring_rst_n);
    ring_wait(READY_CYCLES);
    core_wait(READY_CYCLES);
  endtask

  task automatic check_outputs_idle(input string what);
    @(posedge core_probe);
    check(state_in_ready === 1'b0, $sformatf("%s: state_in_ready is %b", what, state_in_ready));
    check(state_out_valid === 1'b0, $sformatf("%s: state_out_valid is %b", what, state_out_valid));
    @(posedge ring_probe);
    check(ring_out_valid === 1'b0, $sformatf("%s: ring_out_valid is %b", what, ring_out_valid));
    check(results_irq === 1'b0, $sformatf("%s: results_irq is %b", what, results_irq));
  endtask

  // All three resets from the random start state. With `minimum` each is
  // held for exactly its minimum length, else for a random extra time.
  task automatic initial_reset(bit minimum);
    real core_ns;
    real dfe_ns;
    real ring_ns;

    core_ns = real'(CORE_RESET_CYCLES) * core_period_ns;
    dfe_ns  = real'(DFE_RESET_CYCLES) * 9.0 * core_period_ns;
    ring_ns = real'(RING_RESET_CYCLES) * RING_PERIOD_NS;
    if (!minimum) begin
      core_ns += real'($urandom_range(400, 0)) * core_period_ns / 10.0;
      dfe_ns  += real'($urandom_range(40, 0)) * core_period_ns;
      ring_ns += real'($urandom_range(400, 0)) * RING_PERIOD_NS / 100.0;
    end
    fork
      begin
        wait_until_ns(core_ns);
        core_rst_n = 1'b1;
      end
      begin
        wait_until_ns(dfe_ns);
        dfe_rst_n = 1'b1;
      end
      begin
        wait_until_ns(ring_ns);
        ring_rst_n = 1'b1;
      end
    join
    wait_ready();
    check_outputs_idle("after the first reset");
    irq_previous  = results_irq;
    monitors_on   = 1'b1;
    fresh_pending = 1'b1;
  endtask

  // ==========================================================================
  // Gap schedule
  // ==========================================================================

  function automatic gap_config_t default_config();
    gap_config_t config_value;
    config_value                = '0;
    config_value.gap_start      = 24'd64;
    config_value.gap_length     = 24'd400;
    config_value.window_mask    = 4'h0;
    config_value.state_words    = 32'd2;
    config_value.gain           = 3'(workload_gain);
    config_value.doppler_base   = doppler_base;
    config_value.doppler_step   = doppler_step;
    config_value.energy_shift   = 5'(workload_shift);
    config_value.timing_advance = {$urandom, $urandom};
    config_value.phase_advance  = {8'h00, 24'($urandom)};
    return config_value;
  endfunction

  // +peak_floor_zero writes PEAK_FLOOR = 0 ahead of every programmed gap, to
  // show that an explicit 0 gives the release 1.0 results.
  bit floor_zero_writes = 1'b0;

  task automatic program_config(input gap_config_t config_value);
    if (floor_zero_writes) begin
      write_register(REG_PEAK_FLOOR, 32'h0);
    end
    write_register(REG_WINDOW_MASK, {28'h0, config_value.window_mask});
    write_register(REG_GAP_START, {8'h00, config_value.gap_start});
    write_register(REG_GAP_LENGTH, {8'h00, config_value.gap_length});
    for (int w = 0; w < 4; w++) begin
      write_register(REG_WIN_START0 + 8'(w), {8'h00, config_value.win_start[w]});
    end
    write_register(REG_DFE_GAIN, {29'h0, config_value.gain});
    write_register(REG_DOPPLER_BASE, config_value.doppler_base);
    write_register(REG_DOPPLER_STEP, config_value.doppler_step);
    write_register(REG_ENERGY_SHIFT, {27'h0, config_value.energy_shift});
    write_register(REG_STATE_WORDS, config_value.state_words);
    write_register(REG_TIMING_ADV_LO, config_value.timing_advance[31:0]);
    write_register(REG_TIMING_ADV_HI, config_value.timing_advance[63:32]);
    write_register(REG_PHASE_ADV, config_value.phase_advance);
  endtask

  task automatic arm_schedule();
    write_register(REG_COMMAND, COMMAND_ARM);
    wait_status(STATUS_ARMED, 1'b1, 20, "ARM");
  endtask

  // Drives frame_strobe so that the pin register takes it at `edge_number`.
  task automatic strobe_at(longint edge_number);
    if (core_cycle + 1 >= edge_number) begin
      fail($sformatf("strobe edge %0d already passed", edge_number));
    end
    wait_for_edge(edge_number);
    frame_strobe = 1'b1;
    @(negedge core_clk);
    frame_strobe = 1'b0;
  endtask

  // Sets the state-port plan for a gap whose frame strobe is taken at
  // `strobe_edge`, then strobes.
  task automatic start_gap(input gap_config_t config_value, input longint strobe_edge,
                           input int extra, input int valid_percent, input int ready_percent,
                           input int offer_early);
    plan_state(state_word_count(config_value.state_words), config_value.timing_advance,
               config_value.phase_advance[23:0], extra, valid_percent, ready_percent);
    plan_start_edge = strobe_edge + longint'(config_value.gap_start);
    plan_end_edge   = plan_start_edge + longint'(config_value.gap_length);
    in_offer_edge   = plan_start_edge - longint'(offer_early);
    in_plan         = 1'b1;
    out_plan        = 1'b1;
    gap_irq_base    = irq_rises;
    note($sformatf("gap from edge %0d to %0d, %0d state words, timing advance %h, phase advance %h",
                   plan_start_edge, plan_end_edge, plan_words, config_value.timing_advance,
                   config_value.phase_advance[23:0]));
    strobe_at(strobe_edge);
  endtask

  task automatic wait_restore(input string what);
    longint limit = plan_end_edge + 20000;
    while (out_taken < plan_words && core_cycle < limit && out_plan) begin
      core_wait(16);
    end
    check(out_taken == plan_words, $sformatf("%s: restore gave %0d of %0d words", what, out_taken, plan_words));
    check(in_taken == plan_words, $sformatf("%s: snapshot took %0d of %0d words", what, in_taken, plan_words));
    last_restore_cycles = out_done_edge - plan_end_edge;

    // No word beyond N in the next cycles
    core_wait(8);
    clear_state_plan();
  endtask

  // Waits for the interrupt of the gap started last.
  task automatic wait_report(input longint limit, input string what);
    while (irq_rises <= gap_irq_base && core_cycle < limit) begin
      core_wait(32);
    end
    check(irq_rises > gap_irq_base, $sformatf("%s: results_irq did not rise by cycle %0d", what, limit));
  endtask

  task automatic clear_irq();
    irq_may_fall = 1'b1;
    write_register(REG_IRQ_CLEAR, 32'h1);
    ring_wait(16);
    check(!results_irq, "results_irq still high 16 ring_clk cycles after IRQ_CLEAR");
  endtask

  // Window starts from a wanted first sample. The window start reaches the
  // front end within 160 cycles, so the start is placed 80 cycles before the
  // expected last input of the wanted sample.
  function automatic longint window_edge_for_sample(longint sample, int percent);
    return predicted_input_edge(16 * sample + 15, percent) - 80;
  endfunction

  // First sample at the start of a signal period whose window can start at
  // or after `earliest_edge`.
  function automatic longint aligned_sample(longint earliest_edge, int percent);
    longint sample = first_aligned;
    while (window_edge_for_sample(sample, percent) < earliest_edge) begin
      sample += SIGNAL_PERIOD;
    end
    return sample;
  endfunction

  // ==========================================================================
  // Reports and the search model
  // ==========================================================================

  logic [31:0] report_status;
  logic [31:0] report_peaks  [4];
  logic [23:0] report_stamps [4];
  logic [15:0] report_cycles;

  task automatic read_report();
    logic [31:0] value;
    read_register(REG_REPORT_STATUS, report_status);
    for (int i = 0; i < 4; i++) begin
      read_register(REG_PEAK0 + 8'(i), report_peaks[i]);
    end
    for (int i = 0; i < 4; i++) begin
      read_register(REG_STAMP0 + 8'(i), value);
      check(value[31:24] == 8'h0, $sformatf("STAMP%0d upper bits set: %h", i, value));
      report_stamps[i] = value[23:0];
    end
    read_register(REG_SEARCH_CYCLES, value);
    check(value[31:16] == 16'h0, $sformatf("SEARCH_CYCLES upper bits set: %h", value));
    report_cycles = value[15:0];
    read_status(value);
    check(value[STATUS_IRQ] == results_irq, "STATUS.IRQ differs from results_irq");
  endtask

  function automatic logic [31:0] report_value(logic [3:0] captured, logic [3:0] invalidated,
                                               logic [3:0] missed, bit aborted, bit overrun, bit fresh);
    return {17'h0, fresh, overrun, aborted, missed, invalidated, captured};
  endfunction

  task automatic check_report_status(input logic [31:0] expected, input string what);
    check(report_status == expected, $sformatf("%s: REPORT_STATUS %h, expected %h", what, report_status, expected));
  endtask

  function automatic window_t window_from_stamp(int source, longint stamp);
    window_t words;
    for (int k = 0; k < WINDOW_WORDS; k++) begin
      words[k] = {frontend_data[source][stamp + 2 * k + 1], frontend_data[source][stamp + 2 * k]};
    end
    return words;
  endfunction

  // Checks a window's stamp against the input timeline and returns its words.
  // The last input of the first sample must lie between 300 cycles before
  // and 304 after the window start edge: the start reaches the front end
  // within 160 cycles and a sample completes every 144, and the 300 cycles
  // for the front end's own latency are an allowance of the bench.
  task automatic captured_window(input int source, input int w, input longint window_edge,
                                 output window_t words);
    longint stamp = longint'(report_stamps[w]);
    if (stamp + 1023 >= OUTPUT_SAMPLES) begin
      fail($sformatf("STAMP%0d = %0d lies beyond the bench data (%0d samples)", w, stamp, OUTPUT_SAMPLES));
      stamp = 0;
    end else if (sample_edge[stamp] < window_edge - 300 || sample_edge[stamp] > window_edge + 304) begin
      fail($sformatf("STAMP%0d = %0d: its last input was taken at edge %0d, window start edge %0d",
                     w, stamp, sample_edge[stamp], window_edge));
    end
    words = window_from_stamp(source, stamp);
  endtask

  task automatic check_peaks(input string what);
    for (int i = 0; i < 4; i++) begin
      check(report_peaks[i] == peak_register(peaks[i]),
            $sformatf("%s: PEAK%0d %h, expected %h", what, i, report_peaks[i], peak_register(peaks[i])));
    end
  endtask

  task automatic check_empty_peaks(input string what);
    for (int i = 0; i < 4; i++) begin
      check(!report_peaks[i][31], $sformatf("%s: PEAK%0d %h is valid in an empty list", what, i, report_peaks[i]));
    end
  endtask

  task automatic check_search_cycles(input string what);
    check(int'(report_cycles) >= WINDOW_NOMINAL && int'(report_cycles) < WINDOW_NOMINAL + DRAIN_LIMIT,
          $sformatf("%s: SEARCH_CYCLES %0d outside %0d to %0d", what, report_cycles, WINDOW_NOMINAL,
                    WINDOW_NOMINAL + DRAIN_LIMIT - 1));
    check(int'(report_cycles) <= WINDOW_LIMIT,
          $sformatf("%s: SEARCH_CYCLES %0d above the limit %0d", what, report_cycles, WINDOW_LIMIT));
  endtask

  task automatic energy_read(input logic [1:0] pss, input logic [7:0] tau, output logic [63:0] data);
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    bit          valid;

    write_register(REG_ENERGY_ADDR, {22'h0, pss, tau});
    valid = 1'b0;
    for (int poll = 0; poll < 40 && !valid; poll++) begin
      read_register(REG_ENERGY_STATUS, value);
      valid = value[0];
    end
    check(valid, $sformatf("energy read of PSS %0d tau %0d not answered", pss, tau));
    check(value[11:2] == {pss, tau}, $sformatf("ENERGY_STATUS address %h, requested %h", value[11:2], {pss, tau}));
    check(value[31:12] == 20'h0 && value[1] == 1'b0, $sformatf("ENERGY_STATUS reserved bits set: %h", value));
    read_register(REG_ENERGY_DATA_LO, low);
    read_register(REG_ENERGY_DATA_HI, high);
    data = {high, low};
  endtask

  task automatic check_energy(input int pss, input int tau, input string what);
    logic [63:0] data;
    energy_read(2'(pss), 8'(tau), data);
    if (!store_known[0][pss][tau]) begin
      fail($sformatf("%s: energy word PSS %0d tau %0d has no expected value", what, pss, tau));
    end else begin
      check(data == store[0][pss][tau], $sformatf("%s: energy PSS %0d tau %0d is %h, expected %h",
                                                   what, pss, tau, data, store[0][pss][tau]));
    end
  endtask

  // The search model runs in one process, so it is built once.
  window_t     model_words;
  int          model_lanes;
  logic [31:0] model_base;
  logic [31:0] model_step;
  int          model_shift;
  bit          model_fresh;
  int          model_store;
  int          model_floor;
  bit          model_request = 1'b0;

  always begin
    wait (model_request);
    search_window(model_words, model_lanes, model_base, model_step, model_shift, model_fresh, model_store,
                  model_floor);
    model_request = 1'b0;
  end

  task automatic model_search(input window_t words, input int lanes, input logic [31:0] base,
                              input logic [31:0] step, input int shift, input bit fresh, input int index,
                              input int floor = 0);
    model_words   = words;
    model_lanes   = lanes;
    model_base    = base;
    model_step    = step;
    model_shift   = shift;
    model_fresh   = fresh;
    model_store   = index;
    model_floor   = floor;
    model_request = 1'b1;
    wait (!model_request);
  endtask

  // ==========================================================================
  // Bench data and the golden case
  // ==========================================================================

  task automatic load_data();
    for (int i = 0; i < 13; i++) begin
      params[i] = 32'h0;
    end
    $readmemh("tests/cases/params.hex", params);
    $readmemh("tests/cases/signal.hex", signal_file);
    $readmemh("tests/cases/signal_peak.hex", signal_file_p);
    $readmemh("tests/cases/frontend_workload.hex", frontend_file_w);
    $readmemh("tests/cases/frontend_energy.hex", frontend_file_e);
    $readmemh("tests/cases/frontend_peak.hex", frontend_file_p);
    $readmemh("tests/cases/golden_words.hex", golden_words);
    $readmemh("tests/cases/golden_energy.hex", golden_energy);
    $readmemh("tests/cases/golden_peaks.hex", golden_peaks);
    $readmemh("tests/cases/golden_params.hex", golden_params);
    $readmemh("tests/cases/nco.hex", nco_file);
    $readmemh("tests/cases/pss.hex", pss_file);

    check(params[0] == 32'h45524E4B, "tests/cases/params.hex missing or damaged");
    check(params[1] == SIGNAL_PERIOD && params[2] == OUTPUT_SAMPLES && params[9] == GOLDEN_WINDOWS
          && params[10] < SIGNAL_PERIOD && params[11] < 8 && params[12] < 32,
          "bench data sizes differ from the bench");
    for (int n = 0; n < SIGNAL_PERIOD; n++) begin
      signal_words[0][n] = signal_file[n];
      signal_words[1][n] = signal_file_p[n];
    end
    for (int s = 0; s < OUTPUT_SAMPLES; s++) begin
      frontend_data[0][s] = frontend_file_w[s];
      frontend_data[1][s] = frontend_file_e[s];
      frontend_data[2][s] = frontend_file_p[s];
    end
    workload_gain  = int'(params[3]);
    workload_shift = int'(params[4]);
    doppler_base   = params[5];
    doppler_step   = params[6];
    energy_gain    = int'(params[7]);
    energy_shift   = int'(params[8]);
    first_aligned  = int'(params[10]);
    peak_gain      = int'(params[11]);
    peak_shift     = int'(params[12]);
  endtask

  // Own tables and search against the reference model
  task automatic check_golden();
    window_t     words;
    int          lanes;
    int          store_index;
    int          differences;

    build_tables();
    for (int i = 0; i < 256; i++) begin
      check(nco_file[i] == {8'(cosine_table[i]), 8'(sine_table[i])},
            $sformatf("NCO table entry %0d differs from the model", i));
      for (int n = 0; n < PSS_COUNT; n++) begin
        check(pss_file[i][2 * n] == (sign_i[n][i] < 0) && pss_file[i][2 * n + 1] == (sign_q[n][i] < 0),
              $sformatf("PSS %0d sign %0d differs from the model", n, i));
      end
    end

    forget_store(1);
    for (int g = 0; g < GOLDEN_WINDOWS; g++) begin
      for (int k = 0; k < WINDOW_WORDS; k++) begin
        words[k] = golden_words[g * WINDOW_WORDS + k];
      end
      lanes       = int'(golden_params[8 * g]);
      store_index = int'(golden_params[8 * g + 5]);
      if (store_index != 0) begin
        forget_store(1);
      end
      model_search(words, lanes, golden_params[8 * g + 1], golden_params[8 * g + 2],
                   int'(golden_params[8 * g + 3]), golden_params[8 * g + 4][0], 1);
      differences = 0;
      for (int pss = 0; pss < PSS_COUNT; pss++) begin
        for (int tau = 0; tau < HYPOTHESES; tau++) begin
          if (store[1][pss][tau] != golden_energy[(g * PSS_COUNT + pss) * HYPOTHESES + tau]) begin
            differences++;
          end
        end
      end
      check(differences == 0, $sformatf("golden window %0d: %0d energy words differ from the model", g, differences));
      for (int i = 0; i < 4; i++) begin
        check(peak_register(peaks[i]) == golden_peaks[4 * g + i],
              $sformatf("golden window %0d: peak %0d %h, model %h", g, i, peak_register(peaks[i]),
                        golden_peaks[4 * g + i]));
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------

  task automatic expect_report_after(longint edge_number);
    fork
      begin
        wait_for_edge(edge_number);
        irq_expected = 1'b1;
      end
    join_none
  endtask

  // Gap with no windows, its report due at the gap end
  task automatic short_gap(input gap_config_t config_value, input int valid_percent,
                           input int ready_percent, input bit acknowledge, input string what);
    program_config(config_value);
    gap_as_programmed(config_value, valid_percent, ready_percent, acknowledge, what);
  endtask

  // The same on the values that the core already holds
  task automatic gap_as_programmed(input gap_config_t config_value, input int valid_percent,
                                   input int ready_percent, input bit acknowledge, input string what);
    longint strobe_edge;
    arm_schedule();
    strobe_edge = core_cycle + 40;
    start_gap(config_value, strobe_edge, 1, valid_percent, ready_percent, 0);
    expect_report_after(plan_end_edge);
    wait_restore(what);
    wait_report(core_cycle + 4000, what);
    read_report();
    check((report_status & ~(32'h1 << REPORT_FRESH)) == 32'h0,
          $sformatf("%s: REPORT_STATUS %h, expected nothing captured", what, report_status));
    check_empty_peaks(what);
    if (acknowledge) begin
      clear_irq();
    end
  endtask

  function automatic gap_config_t short_config(int words, int length);
    gap_config_t config_value = default_config();
    config_value.window_mask = 4'h0;
    config_value.state_words = 32'(words);
    config_value.gap_length  = 24'(length);
    return config_value;
  endfunction

  // Gap on the reset values of the core shadow (GAP_LENGTH 0, N = 128, no
  // advance, every window enabled and starting at the gap end) after writing
  // only ARM. Its start edge shows the GAP_START that the core holds.
  task automatic shadow_gap(input logic [23:0] gap_start, input string what);
    longint strobe_edge;
    gap_config_t config_value = '0;
    config_value.gap_start   = gap_start;
    config_value.state_words = 32'd128;
    arm_schedule();
    strobe_edge = core_cycle + 40;
    start_gap(config_value, strobe_edge, 0, 100, 100, 0);
    expect_report_after(plan_end_edge);
    wait_restore(what);
    wait_report(core_cycle + 4000, what);
    read_report();
    check((report_status & ~(32'h1 << REPORT_FRESH)) == report_value(4'h0, 4'h0, 4'hF, 1'b0, 1'b0, 1'b0),
          $sformatf("%s: REPORT_STATUS %h, expected every window missed", what, report_status));
    clear_irq();
  endtask

  function automatic real random_fraction_ns(real span);
    return real'($urandom_range(999, 0)) * span / 1000.0;
  endfunction

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    gap_config_t config_value;
    longint      strobe_edge;
    longint      start_edge;
    longint      first_sample;
    longint      window_edges [4];
    longint      gap_end;
    longint      search_time;
    logic [31:0] value;
    window_t     words;

    watchdog_cycles = 900000;
    initial_reset(1'b0);
    check_all_reset("workload reset");

    // Four windows one signal period apart, 128 state words
    config_value = default_config();
    config_value.window_mask = 4'hF;
    config_value.state_words = 32'd128;
    strobe_edge  = core_cycle + 3000;
    start_edge   = strobe_edge + longint'(config_value.gap_start);
    first_sample = aligned_sample(start_edge + 300, 100);
    window_edges[0] = window_edge_for_sample(first_sample, 100);
    for (int w = 0; w < 4; w++) begin
      window_edges[w] = window_edges[0] + longint'(w) * WINDOW_SPACING;
      config_value.win_start[w] = 24'(window_edges[w] - start_edge);
    end
    config_value.gap_length = config_value.win_start[3] + 24'(WINDOW_SPAN + 64);
    program_config(config_value);
    arm_schedule();
    start_gap(config_value, strobe_edge, 0, 100, 100, 16);
    gap_end = plan_end_edge;
    expect_report_after(gap_end);
    wait_for_edge(plan_start_edge + 1000);
    read_status(value);
    check(value[STATUS_GAP_ACTIVE] && !value[STATUS_ARMED],
          $sformatf("workload: STATUS %h during the gap, expected GAP_ACTIVE and not ARMED", value));
    wait_restore("workload");
    read_status(value);
    check(!value[STATUS_GAP_ACTIVE] && value[STATUS_SEARCH_ACTIVE],
          $sformatf("workload: STATUS %h after the restore, expected SEARCH_ACTIVE without GAP_ACTIVE", value));
    $display("FIGURE restore_cycles %0d", last_restore_cycles);
    check(last_restore_cycles <= RESTORE_LIMIT,
          $sformatf("restore took %0d cycles from the gap end, limit %0d", last_restore_cycles, RESTORE_LIMIT));

    // NEW_ACCUM during the search applies only after it
    wait_for_edge(gap_end + WINDOW_NOMINAL + 3000);
    write_register(REG_COMMAND, COMMAND_NEW_ACCUM);

    wait_report(gap_end + 4 * WINDOW_LIMIT + 5000, "workload");
    search_time = irq_rise_cycle - gap_end;
    read_report();
    check_report_status(report_value(4'hF, 4'h0, 4'h0, 1'b0, 1'b0, 1'b1), "workload");
    // Starts one period apart meet the same phase of the front end's output
    // samples, so the stamps are exactly one period apart.
    for (int w = 0; w < 4; w++) begin
      check(longint'(report_stamps[w]) - longint'(report_stamps[0]) == longint'(w) * SIGNAL_PERIOD,
            $sformatf("STAMP%0d %0d is not %0d samples after STAMP0 %0d", w, report_stamps[w],
                      w * SIGNAL_PERIOD, report_stamps[0]));
      captured_window(0, w, window_edges[w], words);
      model_search(words, LANES, config_value.doppler_base, config_value.doppler_step,
                    int'(config_value.energy_shift), fresh_pending && w == 0, 0);
    end
    fresh_pending = 1'b1;
    check(peaks[0].valid && peaks[1].valid && peaks[2].valid && peaks[3].valid,
          "workload: the model's peak list is not full");
    check((peaks[0].pss == 2'd0 || peaks[1].pss == 2'd0 || peaks[2].pss == 2'd0 || peaks[3].pss == 2'd0)
          && (peaks[0].pss == 2'd1 || peaks[1].pss == 2'd1 || peaks[2].pss == 2'd1 || peaks[3].pss == 2'd1)
          && (peaks[0].pss == 2'd2 || peaks[1].pss == 2'd2 || peaks[2].pss == 2'd2 || peaks[3].pss == 2'd2),
          "workload: the three cells are not all in the model's top four");
    for (int i = 0; i < 4; i++) begin
      note($sformatf("PEAK%0d %h", i, report_peaks[i]));
    end
    check_peaks("workload");

    $display("FIGURE window_cycles %0d", report_cycles);
    check_search_cycles("workload");
    check(search_time >= 4 * WINDOW_NOMINAL && search_time <= 4 * longint'(report_cycles) + 400,
          $sformatf("gap end to results_irq %0d cycles, four windows of %0d expected", search_time, report_cycles));

    // Energy words 0 to LANES and those of the peaks
    for (int pss = 0; pss < PSS_COUNT; pss++) begin
      for (int tau = 0; tau <= LANES; tau++) begin
        check_energy(pss, tau, "workload");
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (peaks[i].valid) begin
        check_energy(int'(peaks[i].pss), int'(peaks[i].timing), "workload peak");
      end
    end
    for (int i = 0; i < 8; i++) begin
      check_energy($urandom_range(2, 0), $urandom_range(255, 0), "workload");
    end
    clear_irq();
  endtask

  // --------------------------------------------------------------------------
  // energy
  // --------------------------------------------------------------------------

  task automatic run_energy();
    gap_config_t config_value;
    longint      strobe_edge;
    longint      start_edge;
    longint      window_edge;
    logic [31:0] value;
    logic [63:0] data;
    logic [9:0]  previous;
    window_t     words;

    watchdog_cycles = 1400000;
    initial_reset(1'b0);

    // dfe reset alone while the stream and the ring run, then valid gaps
    core_wait(300 + $urandom_range(100, 0));
    fork
      begin
        #(random_fraction_ns(9.0 * core_period_ns) * 1.0ns);
        dfe_reset_pulse(DFE_RESET_CYCLES);
      end
      begin
        repeat (6) expect_register(REG_ID, ID_VALUE, "ring during a dfe reset");
      end
    join
    dfe_valid_percent = 97;
    core_wait(200);

    // Window 1 from unknown energy contents
    config_value = default_config();
    config_value.window_mask  = 4'h2;
    config_value.gain         = 3'(energy_gain);
    config_value.energy_shift = 5'(energy_shift);
    strobe_edge = core_cycle + 3000;
    start_edge  = strobe_edge + longint'(config_value.gap_start);
    window_edge = window_edge_for_sample(aligned_sample(start_edge + 300, 97), 97);
    config_value.win_start[1] = 24'(window_edge - start_edge);
    config_value.gap_length   = config_value.win_start[1] + 24'd160000;
    program_config(config_value);
    arm_schedule();
    start_gap(config_value, strobe_edge, 2, 60, 60, 0);
    expect_report_after(plan_end_edge);

    // The gain in force at the first sample holds for the window
    wait_for_edge(window_edge + 5000);
    write_register(REG_DFE_GAIN, 32'(workload_gain));
    wait_restore("energy");

    // ENERGY_ADDR during the search is answered after it, the later request
    // replacing the earlier
    wait_for_edge(plan_end_edge + 200);
    read_status(value);
    check(value[STATUS_SEARCH_ACTIVE], "STATUS.SEARCH_ACTIVE low during the search");
    write_register(REG_ENERGY_ADDR, {22'h0, 2'd0, 8'd17});
    write_register(REG_ENERGY_ADDR, {22'h0, 2'd2, 8'd200});
    for (int i = 0; i < 5; i++) begin
      read_register(REG_ENERGY_STATUS, value);
      check(!value[0], "ENERGY_STATUS.VALID set during the search");
    end
    read_status(value);
    check(value[STATUS_ENERGY_PENDING], "STATUS.ENERGY_PENDING low with a request waiting");

    wait_report(plan_end_edge + 2 * WINDOW_LIMIT, "energy");
    read_report();
    check_report_status(report_value(4'h2, 4'h0, 4'h0, 1'b0, 1'b0, 1'b1), "energy");
    captured_window(1, 1, window_edge, words);
    model_search(words, LANES, config_value.doppler_base, config_value.doppler_step,
                  int'(config_value.energy_shift), 1'b1, 0);
    fresh_pending = 1'b0;
    check_peaks("energy");
    check_search_cycles("energy");

    for (int i = 0; i < 40; i++) begin
      read_register(REG_ENERGY_STATUS, value);
      if (value[0]) begin
        break;
      end
    end
    check(value[0] && value[11:2] == {2'd2, 8'd200},
          $sformatf("request made during the search: ENERGY_STATUS %h", value));
    read_register(REG_ENERGY_DATA_LO, data[31:0]);
    read_register(REG_ENERGY_DATA_HI, data[63:32]);
    check(data == store[0][2][200], $sformatf("energy PSS 2 tau 200 after the search %h, expected %h",
                                              data, store[0][2][200]));

    // Every energy word after one window from unknown contents
    for (int pss = 0; pss < PSS_COUNT; pss++) begin
      for (int tau = 0; tau < HYPOTHESES; tau++) begin
        check_energy(pss, tau, "energy");
      end
    end
    for (int i = 0; i < 4; i++) begin
      energy_read(2'd3, 8'($urandom), data);
      check(data == 64'h0, $sformatf("energy read with PSS 3 gave %h", data));
    end
    clear_irq();

    // Window 1 again after a search that read it last. The sums carry over
    // from the first gap, and NEW_ACCUM during this search is for the next.
    energy_gap(1, 1, 97, energy_gain, energy_shift + 3, 1'b1, "accumulated window");

    // NEW_ACCUM makes this search start afresh. Its window puts the three
    // largest energies first in the peak list's order of offer.
    energy_gap(2, 1, 100, peak_gain, peak_shift, 1'b0, "peak-list window");
    check(peaks[0].timing == 8'd0 && peaks[1].timing == 8'd0 && peaks[2].timing == 8'd0
          && peaks[0].doppler == 2'd0 && peaks[1].doppler == 2'd0 && peaks[2].doppler == 2'd0
          && peaks[1].pss == 2'd2 && peaks[2].pss == 2'd1,
          "peak-list window: the model's top three are not PSS 0, 2, 1 at timing 0, bin 0");

    // NEW_ACCUM with no search running applies to the next window
    read_status(value);
    check(!value[STATUS_SEARCH_ACTIVE], "search still running before NEW_ACCUM");
    write_register(REG_COMMAND, COMMAND_NEW_ACCUM);
    fresh_pending = 1'b1;
    energy_gap(1, 3, 100, energy_gain, energy_shift, 1'b0, "window after an idle NEW_ACCUM");

    // A reset of either domain in each cycle of an energy read
    previous = 10'h0FF;
    energy_read(previous[9:8], previous[7:0], data);
    for (int offset = -4; offset <= 18; offset++) begin
      energy_reset_point(1'b1, offset, previous);
    end
    for (int offset = -10; offset <= 80; offset += 2) begin
      energy_reset_point(1'b0, offset, previous);
    end
  endtask

  // One captured window in its own gap, after a dfe reset that restarts the
  // front end on the stream of `source`. The search is expected fresh when a
  // new accumulation is due.
  task automatic energy_gap(input int source, input int w, input int valid_percent, input int gain,
                            input int shift, input bit new_accum, input string what);
    gap_config_t config_value;
    longint      strobe_edge;
    longint      start_edge;
    longint      window_edge;
    longint      first_sample;
    logic [31:0] value;
    window_t     words;
    bit          fresh;

    signal_source     = (source == 2) ? 1 : 0;
    dfe_valid_percent = valid_percent;
    @(negedge dfe_clk);
    dfe_reset_pulse(DFE_RESET_CYCLES);
    core_wait(300);

    config_value = default_config();
    config_value.window_mask  = 4'(1 << w);
    config_value.gain         = 3'(gain);
    config_value.energy_shift = 5'(shift);
    strobe_edge = core_cycle + 3000;
    start_edge  = strobe_edge + longint'(config_value.gap_start);
    first_sample = aligned_sample(start_edge + 300, valid_percent);
    window_edge  = window_edge_for_sample(first_sample, valid_percent);
    config_value.win_start[w] = 24'(window_edge - start_edge);
    config_value.gap_length   = config_value.win_start[w] + 24'(WINDOW_SPAN * 100 / valid_percent + 2000);
    program_config(config_value);
    arm_schedule();
    start_gap(config_value, strobe_edge, 0, 100, 100, 0);
    expect_report_after(plan_end_edge);
    wait_restore(what);

    if (new_accum) begin
      wait_for_edge(plan_end_edge + 2000);
      read_status(value);
      check(value[STATUS_SEARCH_ACTIVE], $sformatf("%s: no search running for NEW_ACCUM", what));
      write_register(REG_COMMAND, COMMAND_NEW_ACCUM);
    end

    wait_report(plan_end_edge + 2 * WINDOW_LIMIT, what);
    read_report();
    fresh = fresh_pending;
    check_report_status(report_value(4'(1 << w), 4'h0, 4'h0, 1'b0, 1'b0, fresh), what);
    captured_window(source, w, window_edge, words);
    model_search(words, LANES, config_value.doppler_base, config_value.doppler_step, shift, fresh, 0);
    fresh_pending = new_accum;
    check_peaks(what);
    check_search_cycles(what);
    for (int pss = 0; pss < PSS_COUNT; pss++) begin
      for (int tau = 0; tau <= LANES; tau++) begin
        check_energy(pss, tau, what);
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (peaks[i].valid) begin
        check_energy(int'(peaks[i].pss), int'(peaks[i].timing), what);
      end
    end
    for (int i = 0; i < 8; i++) begin
      check_energy($urandom_range(2, 0), $urandom_range(255, 0), what);
    end
    clear_irq();
  endtask

  // A reset of one domain placed `offset` cycles of that domain after the
  // status byte of an ENERGY_ADDR write. The request is then either answered
  // before the reset or cancelled by it, never answered later, and the next
  // read returns its word. `previous` is the address of the last answer.
  task automatic energy_reset_point(input bit ring_domain, input int offset, inout logic [9:0] previous);
    logic [9:0]  address;
    logic [9:0]  other;
    logic [9:0]  expected;
    logic [31:0] value;
    logic [31:0] later;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] data;
    logic [7:0]  status;
    real         frame_ns;
    real         reset_ns;
    real         period;
    string       name;

    address = {2'($urandom_range(2, 0)), 8'($urandom)};
    other   = {2'($urandom_range(2, 0)), ~address[7:0]};
    period  = ring_domain ? RING_PERIOD_NS : core_period_ns;
    name    = $sformatf("energy read, %s reset %0d", ring_domain ? "ring" : "core", offset);

    // Byte 0 is driven at the ring_clk falling edge at frame_ns, so the
    // status byte is taken 6.5 ring_clk cycles later.
    @(negedge ring_clk);
    frame_ns = $realtime / 1.0ns + 20.0 * RING_PERIOD_NS;
    reset_ns = frame_ns + 6.5 * RING_PERIOD_NS + real'(offset) * period + random_fraction_ns(period);
    fork
      begin
        wait_until_ns(frame_ns - RING_PERIOD_NS / 2.0);
        ring_access(1'b1, REG_ENERGY_ADDR, {22'h0, address}, value, status);
      end
      begin
        wait_until_ns(reset_ns);
        if (ring_domain) begin
          ring_reset_pulse(RING_RESET_CYCLES);
        end else begin
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      end
    join
    wait_ready();
    ring_wait(40);

    read_register(REG_ENERGY_STATUS, value);
    read_register(REG_ENERGY_DATA_LO, low);
    read_register(REG_ENERGY_DATA_HI, high);
    ring_wait(60);
    read_register(REG_ENERGY_STATUS, later);
    check(later == value, $sformatf("%s: ENERGY_STATUS went from %h to %h after the reset", name, value, later));
    if (ring_domain) begin
      check(value == 32'h0 && low == 32'h0 && high == 32'h0,
            $sformatf("%s: ENERGY_STATUS %h, data %h %h after a ring reset", name, value, high, low));
    end else if (value[0]) begin
      // A refused write leaves the previous answer in place
      expected = (status == FRAME_ACK) ? address : previous;
      check(value[11:2] == expected && {high, low} == store[0][expected[9:8]][expected[7:0]],
            $sformatf("%s: write %s, answer for %h with data %h, expected %h for %h", name, status_name(status),
                      value[11:2], {high, low}, store[0][expected[9:8]][expected[7:0]], expected));
    end
    expect_register(REG_ENERGY_ADDR, 32'h0, name);

    energy_read(other[9:8], other[7:0], data);
    check(data == store[0][other[9:8]][other[7:0]],
          $sformatf("%s: next read of %h gave %h, expected %h", name, other, data,
                    store[0][other[9:8]][other[7:0]]));
    previous = other;
  endtask

  // --------------------------------------------------------------------------
  // collisions
  // --------------------------------------------------------------------------

  task automatic run_collisions();
    gap_config_t first;
    gap_config_t second;
    gap_config_t changed;
    longint      strobe_edge;
    longint      start_edge;
    longint      first_window;
    longint      second_window;
    longint      second_start;
    logic [31:0] value;
    logic [31:0] kept_status;
    logic [63:0] data;
    window_t     words;

    watchdog_cycles = 1100000;
    initial_reset(1'b0);

    // Gap A: window 0 captured; window 1 starts inside it, window 2 with it
    // and window 3 at the gap end, all three missed
    first = default_config();
    first.window_mask = 4'hF;
    strobe_edge  = core_cycle + 3000;
    start_edge   = strobe_edge + longint'(first.gap_start);
    first_window = window_edge_for_sample(aligned_sample(start_edge + 300, 100), 100);
    first.win_start[0] = 24'(first_window - start_edge);
    first.win_start[1] = first.win_start[0] + 24'd10000;
    first.win_start[2] = first.win_start[0];
    first.gap_length   = first.win_start[0] + 24'(WINDOW_SPAN + 64);
    first.win_start[3] = first.gap_length;
    program_config(first);
    arm_schedule();
    start_gap(first, strobe_edge, 1, 50, 70, 0);

    // Gap B is programmed and armed during gap A, which keeps its own values,
    // and starts 5000 cycles into the search of gap A
    second = default_config();
    second.window_mask = 4'b1011;
    second.state_words = 32'd3;
    second.doppler_base = doppler_base + 32'h00400000;
    second_start  = plan_end_edge + 5000;
    second_window = second_start + 300;
    second.win_start[0] = 24'(second_window - second_start);
    second.win_start[1] = second.win_start[0] + 24'(WINDOW_SPACING);
    second.gap_length   = second.win_start[1] + 24'd1000;
    second.win_start[3] = second.gap_length + 24'd10;
    wait_for_edge(plan_start_edge + 200);
    program_config(second);
    arm_schedule();
    wait_restore("gap A");

    strobe_edge = second_start - longint'(second.gap_start);
    start_gap(second, strobe_edge, 0, 100, 100, 0);
    forget_store(0);
    fresh_pending = 1'b1;
    expect_report_after(plan_end_edge);
    wait_restore("gap B");

    // Register writes, ENERGY_ADDR during the search of gap B
    wait_for_edge(plan_end_edge + 200);
    changed = second;
    changed.doppler_base = ~second.doppler_base;
    changed.doppler_step = second.doppler_step * 3;
    changed.energy_shift = second.energy_shift - 5'd3;
    write_register(REG_DOPPLER_BASE, changed.doppler_base);
    write_register(REG_DOPPLER_STEP, changed.doppler_step);
    write_register(REG_ENERGY_SHIFT, {27'h0, changed.energy_shift});
    expect_register(REG_DOPPLER_BASE, changed.doppler_base, "write during a search");
    expect_register(REG_DOPPLER_STEP, changed.doppler_step, "write during a search");
    expect_register(REG_ENERGY_SHIFT, {27'h0, changed.energy_shift}, "write during a search");
    write_register(REG_ENERGY_ADDR, {22'h0, 2'd1, 8'd99});
    for (int i = 0; i < 4; i++) begin
      read_register(REG_ENERGY_STATUS, value);
      check(!value[0], "ENERGY_STATUS.VALID set during the search");
    end

    wait_report(plan_end_edge + 2 * WINDOW_LIMIT, "gap B");
    read_report();
    check_report_status(report_value(4'b0001, 4'h0, 4'b1010, 1'b1, 1'b0, 1'b1), "gap B after an abort");
    captured_window(0, 0, second_window, words);
    model_search(words, LANES, second.doppler_base, second.doppler_step,
                  int'(second.energy_shift), fresh_pending, 0);
    fresh_pending = 1'b0;
    check_peaks("gap B");
    check_search_cycles("gap B");
    for (int i = 0; i < 40; i++) begin
      read_register(REG_ENERGY_STATUS, value);
      if (value[0]) begin
        break;
      end
    end
    check(value[0] && value[11:2] == {2'd1, 8'd99}, $sformatf("request during the search: ENERGY_STATUS %h", value));
    read_register(REG_ENERGY_DATA_LO, data[31:0]);
    read_register(REG_ENERGY_DATA_HI, data[63:32]);
    check(data == store[0][1][99], $sformatf("energy PSS 1 tau 99 %h, expected %h", data, store[0][1][99]));
    kept_status = report_status;

    // Gap C ends while the report of gap B is unacknowledged, so its report
    // is discarded and gap D's has OVERRUN
    short_gap_unreported(short_config(2, 300), "gap C");
    core_wait(2000);
    check(results_irq, "results_irq fell without IRQ_CLEAR");
    expect_register(REG_REPORT_STATUS, kept_status, "mirror after a discarded report");
    clear_irq();
    changed = short_config(2, 300);
    program_config(changed);
    arm_schedule();
    strobe_edge = core_cycle + 40;
    start_gap(changed, strobe_edge, 0, 100, 100, 0);
    expect_report_after(plan_end_edge);
    wait_restore("gap D");
    wait_report(core_cycle + 4000, "gap D");
    read_report();
    check((report_status & ~(32'h1 << REPORT_FRESH)) == report_value(4'h0, 4'h0, 4'h0, 1'b0, 1'b1, 1'b0),
          $sformatf("gap D: REPORT_STATUS %h, expected OVERRUN alone", report_status));
    check_empty_peaks("gap D");
    clear_irq();

    // Gap E: a dfe reset during the capture invalidates window 0
    first = short_config(2, 0);
    first.window_mask = 4'h1;
    strobe_edge  = core_cycle + 3000;
    start_edge   = strobe_edge + longint'(first.gap_start);
    first_window = start_edge + 300;
    first.win_start[0] = 24'd300;
    first.gap_length   = first.win_start[0] + 24'd20000;
    program_config(first);
    arm_schedule();
    start_gap(first, strobe_edge, 0, 100, 100, 0);
    expect_report_after(plan_end_edge);
    wait_for_edge(first_window + 3000);
    #(random_fraction_ns(9.0 * core_period_ns) * 1.0ns);
    dfe_reset_pulse(DFE_RESET_CYCLES);
    wait_restore("gap E");
    wait_report(core_cycle + 4000, "gap E");
    read_report();
    check((report_status & ~(32'h1 << REPORT_FRESH)) == report_value(4'h0, 4'h1, 4'h0, 1'b0, 1'b0, 1'b0),
          $sformatf("gap E: REPORT_STATUS %h, expected window 0 invalidated", report_status));
    check_empty_peaks("gap E");
    clear_irq();

    // Gap F: a core reset during the search stops it, with no report
    first = short_config(2, 0);
    first.window_mask  = 4'h1;
    first.win_start[0] = 24'd300;
    first.gap_length   = 24'(300 + WINDOW_SPAN + 64);
    program_config(first);
    arm_schedule();
    strobe_edge = core_cycle + 40;
    start_gap(first, strobe_edge, 0, 100, 100, 0);
    wait_restore("gap F");
    wait_for_edge(plan_end_edge + 5000);
    read_status(value);
    check(value[STATUS_SEARCH_ACTIVE], "gap F: no search running before the core reset");
    core_reset_now();
    core_wait(WINDOW_NOMINAL);
    check(!results_irq, "results_irq high after a core reset during a search");
    check_config_reset("core reset during a search");

    // Gap G: after the core reset the next window searched starts a new
    // accumulation. Window 1 is cut by a dfe reset, window 2 starts during
    // it, and window 0 is captured after it on a new capture enable.
    first = short_config(2, 0);
    first.window_mask  = 4'h7;
    first.win_start[1] = 24'd300;
    first.win_start[2] = 24'd3090;
    first.win_start[0] = 24'd6000;
    first.gap_length   = 24'(6000 + WINDOW_SPAN + 64);
    program_config(first);
    arm_schedule();
    strobe_edge = core_cycle + 40;
    start_gap(first, strobe_edge, 0, 100, 100, 0);
    first_window = plan_start_edge + 6000;
    expect_report_after(plan_end_edge);
    wait_for_edge(plan_start_edge + 3000);
    dfe_reset_pulse(20.0);
    wait_restore("gap G");
    wait_report(plan_end_edge + 2 * WINDOW_LIMIT, "gap G");
    read_report();

    // A window that starts while the front end is in reset may be reported
    // either way, but never captured.
    check(report_status[3:0] == 4'b0001 && report_status[7:4] == {1'b0, report_status[6], 2'b10}
          && report_status[11:8] == {1'b0, !report_status[6], 2'b00} && report_status[13:12] == 2'b00
          && report_status[REPORT_FRESH] && fresh_pending,
          $sformatf("gap G: REPORT_STATUS %h, expected window 0 captured afresh and windows 1 and 2 not", report_status));
    captured_window(0, 0, first_window, words);
    model_search(words, LANES, first.doppler_base, first.doppler_step, int'(first.energy_shift), 1'b1, 0);
    fresh_pending = 1'b0;
    check_peaks("gap G");
    check_search_cycles("gap G");
    for (int pss = 0; pss < PSS_COUNT; pss++) begin
      for (int tau = 0; tau <= LANES; tau++) begin
        check_energy(pss, tau, "gap G");
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (peaks[i].valid) begin
        check_energy(int'(peaks[i].pss), int'(peaks[i].timing), "gap G");
      end
    end
    for (int i = 0; i < 8; i++) begin
      check_energy($urandom_range(2, 0), $urandom_range(255, 0), "gap G");
    end
    clear_irq();
  endtask

  // Gap with no windows and no report expected
  task automatic short_gap_unreported(input gap_config_t config_value, input string what);
    longint strobe_edge;
    program_config(config_value);
    arm_schedule();
    strobe_edge = core_cycle + 40;
    start_gap(config_value, strobe_edge, 0, 100, 100, 0);
    wait_restore(what);
  endtask

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------

  task automatic ring_reset_now();
    @(negedge ring_clk);
    #(random_fraction_ns(RING_PERIOD_NS) * 1.0ns);
    ring_reset_pulse(RING_RESET_CYCLES);
    wait_ready();
  endtask

  task automatic core_reset_now();
    @(negedge core_clk);
    #(random_fraction_ns(core_period_ns / 2.0) * 1.0ns);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_ready();
  endtask

  task automatic run_resets();
    gap_config_t config_value;
    longint      strobe_edge;
    logic [31:0] value;
    logic [7:0]  status;
    logic [23:0] late_start;
    int          tries;

    watchdog_cycles = 300000;
    initial_reset(1'b0);

    // No interrupt from a reset of one domain after one and two completions
    for (int completions = 1; completions <= 2; completions++) begin
      short_gap(short_config(2, 300), 100, 100, 1'b1, "completion");
      if (completions == 2) begin
        ring_reset_now();
        ring_wait(100);
        check_all_reset("ring reset after two completions");
        core_reset_now();
        ring_wait(100);
        check_config_reset("core reset after two completions");
      end else begin
        ring_reset_now();
        ring_wait(100);
        core_reset_now();
        ring_wait(100);
      end
    end

    // A pending report is dropped by a reset of either domain
    short_gap(short_config(2, 300), 100, 100, 1'b0, "pending, ring reset");
    ring_reset_now();
    check(!results_irq, "results_irq high after a ring reset");
    ring_wait(200);
    check_all_reset("ring reset with a report pending");
    short_gap(short_config(2, 300), 100, 100, 1'b0, "pending, core reset");
    core_reset_now();
    check(!results_irq, "results_irq high after a core reset");
    ring_wait(200);

    // Programmed and armed, then a core reset alone: reset values, no gap
    config_value = default_config();
    config_value.gap_start      = 24'd500;
    config_value.gap_length     = 24'd999;
    config_value.window_mask    = 4'h5;
    config_value.win_start      = {24'd11, 24'd22, 24'd33, 24'd44};
    config_value.gain           = 3'd5;
    config_value.energy_shift   = 5'd7;
    config_value.state_words    = 32'd33;
    config_value.doppler_base   = 32'h12345678;
    config_value.doppler_step   = 32'h9ABCDEF0;
    program_config(config_value);
    write_register(REG_ENERGY_ADDR, 32'h155);
    arm_schedule();
    core_reset_now();
    check_config_reset("core reset after programming");
    read_status(value);
    check(value == 32'h0, $sformatf("STATUS %h after a core reset", value));
    strobe_at(core_cycle + 20);
    core_wait(3000);
    shadow_gap(24'd0, "shadow after a core reset");

    // Programmed, armed and strobed, then a ring reset alone before the start
    config_value.gap_start = 24'd6000;
    program_config(config_value);
    arm_schedule();
    strobe_edge = core_cycle + 20;
    strobe_at(strobe_edge);
    core_wait(1000);
    ring_reset_now();
    check_all_reset("ring reset after programming");
    wait_for_edge(strobe_edge + 7000);
    shadow_gap(24'd0, "shadow after a ring reset");

    // A ring reset during a gap: the gap and its restore go on
    config_value = short_config(128, 3000);
    program_config(config_value);
    arm_schedule();
    strobe_edge = core_cycle + 40;
    start_gap(config_value, strobe_edge, 0, 100, 100, 0);
    wait_for_edge(plan_start_edge + 400);
    ring_reset_now();
    expect_report_after(plan_end_edge);
    wait_restore("ring reset during a gap");
    check(last_restore_cycles <= RESTORE_LIMIT,
          $sformatf("restore after a ring reset took %0d cycles", last_restore_cycles));
    wait_report(core_cycle + 4000, "report after a ring reset during a gap");
    read_report();
    check((report_status & ~(32'h1 << REPORT_FRESH)) == 32'h0,
          $sformatf("report after a ring reset during a gap: %h", report_status));
    clear_irq();

    // Accesses while core_clk is in reset are refused with BUSY
    fork
      begin
        @(negedge core_clk);
        core_reset_pulse(200.0);
      end
      begin
        ring_wait(12);
        ring_access(1'b0, REG_ID, 32'h0, value, status);
        check(status == FRAME_BUSY, $sformatf("read during core reset answered %s", status_name(status)));
        ring_access(1'b1, REG_GAP_START, 32'd77, value, status);
        check(status == FRAME_BUSY, $sformatf("write during core reset answered %s", status_name(status)));
      end
    join_any
    wait (core_rst_n);

    // A write from the first ring_clk cycle after the core reset: the host
    // repeats it until ACK, and the core then uses it
    late_start = 24'd37;
    tries = 0;
    do begin
      ring_access(1'b1, REG_GAP_START, {8'h0, late_start}, value, status);
      tries++;
      check(status == FRAME_ACK || status == FRAME_BUSY,
            $sformatf("write after core reset answered %s", status_name(status)));
    end while (status != FRAME_ACK && tries < 20);
    note($sformatf("write after the core reset taken at try %0d", tries));
    wait_ready();
    ring_wait(12);
    expect_register(REG_GAP_START, {8'h0, late_start}, "write taken after a core reset");
    shadow_gap(late_start, "write taken after a core reset");
  endtask

  // --------------------------------------------------------------------------
  // reset_traffic
  // --------------------------------------------------------------------------

  task automatic run_reset_traffic();
    gap_config_t config_value;
    longint      strobe_edge;
    logic [31:0] value;
    logic [7:0]  status;
    real         offsets [3];

    watchdog_cycles = 300000;
    initial_reset(1'b1);
    check_all_reset("minimum-length resets together");

    // Ring reset alone: a frame taken from the third edge is answered
    @(negedge ring_clk);
    #(1.0ns);
    ring_reset_pulse(RING_RESET_CYCLES);
    ring_wait(1);
    ring_access(1'b0, REG_ID, 32'h0, value, status);
    check(status == FRAME_ACK && value == ID_VALUE,
          $sformatf("first frame after a ring reset: %s, %h", status_name(status), value));

    // Core reset alone in mid-snapshot with a frame in flight
    config_value = short_config(128, 2000);
    program_config(config_value);
    arm_schedule();
    strobe_edge = core_cycle + 40;
    start_gap(config_value, strobe_edge, 0, 60, 100, 0);
    wait (in_taken >= 40);
    fork
      begin
        ring_access(1'b0, REG_ID, 32'h0, value, status);
      end
      begin
        ring_wait(3);
        #(random_fraction_ns(RING_PERIOD_NS) * 1.0ns);
        core_reset_pulse(CORE_RESET_CYCLES);
      end
    join
    in_idle_valid = 1'b1;

    // First frame after the core reset: BUSY, or ACK and taken
    ring_access(1'b1, REG_GAP_START, 32'd55, value, status);
    check(status == FRAME_ACK || status == FRAME_BUSY,
          $sformatf("first write after a core reset answered %s", status_name(status)));
    wait_ready();
    ring_wait(12);
    expect_register(REG_GAP_START, status == FRAME_ACK ? 32'd55 : 32'd0, "first write after a core reset");
    core_wait(300);
    in_idle_valid = 1'b0;
    expect_register(REG_ID, ID_VALUE, "after a core reset");

    // Ring reset alone in mid-restore with a frame in flight
    config_value = short_config(128, 300);
    program_config(config_value);
    arm_schedule();
    strobe_edge = core_cycle + 40;
    start_gap(config_value, strobe_edge, 0, 100, 40, 0);
    expect_report_after(plan_end_edge);
    wait (out_taken >= 30);
    fork
      begin
        ring_access(1'b0, REG_STATUS, 32'h0, value, status);
      end
      begin
        ring_wait(2);
        #(random_fraction_ns(RING_PERIOD_NS) * 1.0ns);
        ring_reset_pulse(RING_RESET_CYCLES);
      end
    join
    wait_restore("ring reset in mid-restore");
    wait_ready();
    ring_wait(300);
    check_all_reset("ring reset in mid-restore");

    // dfe reset alone during a gap: the gap goes on
    config_value = short_config(64, 1500);
    program_config(config_value);
    arm_schedule();
    strobe_edge = core_cycle + 40;
    start_gap(config_value, strobe_edge, 2, 80, 80, 0);
    expect_report_after(plan_end_edge);
    wait_for_edge(plan_start_edge + 300);
    dfe_reset_pulse(DFE_RESET_CYCLES);
    wait_restore("dfe reset during a gap");
    wait_report(core_cycle + 4000, "dfe reset during a gap");
    read_report();
    check((report_status & ~(32'h1 << REPORT_FRESH)) == 32'h0,
          $sformatf("report after a dfe reset during a gap: %h", report_status));
    clear_irq();

    // Overlapping minimum-length resets in random order
    for (int trial = 0; trial < 4; trial++) begin
      for (int i = 0; i < 3; i++) begin
        offsets[i] = random_fraction_ns(60.0);
      end
      fork
        begin
          #(offsets[0] * 1.0ns);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
        begin
          #(offsets[1] * 1.0ns);
          dfe_reset_pulse(DFE_RESET_CYCLES);
        end
        begin
          #(offsets[2] * 1.0ns);
          ring_reset_pulse(RING_RESET_CYCLES);
        end
      join
      wait_ready();
      check_outputs_idle("overlapping resets");
      check_all_reset("overlapping resets");
    end
    short_gap(short_config(5, 200), 70, 70, 1'b1, "after overlapping resets");
  endtask

  // --------------------------------------------------------------------------
  // reset_sweep
  // --------------------------------------------------------------------------

  // One write of GAP_START with a reset of one domain placed `offset` cycles
  // of that domain after the write's first byte. Both copies of the register
  // must then agree on the written value or the reset value. A reset that
  // ends before the access gives ACK and the written value, one that starts
  // after the transfer to core_clk gives ACK and the reset value, and in
  // between the written value must come with ACK.
  task automatic sweep_point(input bit ring_domain, input int offset);
    logic [23:0] written;
    logic [31:0] value;
    logic [31:0] readback;
    logic [7:0]  status;
    real         frame_ns;
    real         reset_ns;
    real         release_ns;
    real         period;
    bit          reset_first;
    bit          reset_last;
    string       name;

    written = 24'd40 + 24'(($urandom_range(15, 0)));
    period  = ring_domain ? RING_PERIOD_NS : core_period_ns;
    name    = $sformatf("sweep %s %0d", ring_domain ? "ring" : "core", offset);

    // Byte 0 is driven at the ring_clk falling edge at frame_ns and taken
    // half a cycle later, the status byte six cycles after it. The ring node
    // needs three edges after its reset, and the ring side sees the end of a
    // core reset at most 3 core_clk and 4 ring_clk cycles after it.
    @(negedge ring_clk);
    frame_ns = $realtime / 1.0ns + 40.0 * RING_PERIOD_NS;
    reset_ns = frame_ns + real'(offset) * period + 0.3;
    if (ring_domain) begin
      release_ns  = reset_ns + real'(RING_RESET_CYCLES) * RING_PERIOD_NS;
      reset_first = release_ns < frame_ns - 1.5 * RING_PERIOD_NS;
    end else begin
      release_ns  = reset_ns + real'(CORE_RESET_CYCLES) * core_period_ns;
      reset_first = release_ns + 3.0 * core_period_ns + 4.0 * RING_PERIOD_NS < frame_ns + 0.5 * RING_PERIOD_NS;
    end
    reset_last = reset_ns > frame_ns + 18.5 * RING_PERIOD_NS;
    fork
      begin
        wait_until_ns(frame_ns - RING_PERIOD_NS / 2.0);
        ring_access(1'b1, REG_GAP_START, {8'h0, written}, value, status);
      end
      begin
        wait_until_ns(reset_ns);
        if (ring_domain) begin
          ring_reset_pulse(RING_RESET_CYCLES);
        end else begin
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      end
    join
    wait_ready();
    ring_wait(12);
    read_register(REG_GAP_START, readback);
    if (reset_first) begin
      check(status == FRAME_ACK && readback == {8'h0, written},
            $sformatf("%s: write after the reset answered %s, GAP_START %h", name, status_name(status), readback));
    end else if (reset_last) begin
      check(status == FRAME_ACK && readback == 32'h0,
            $sformatf("%s: write before the reset answered %s, GAP_START %h", name, status_name(status), readback));
    end else if (ring_domain) begin
      check(readback == 32'h0, $sformatf("%s: GAP_START %h, expected the reset value", name, readback));
    end else begin
      check(status == FRAME_ACK || status == FRAME_BUSY, $sformatf("%s: write answered %s", name, status_name(status)));
      check(readback == 32'h0 || (readback == {8'h0, written} && status == FRAME_ACK),
            $sformatf("%s: GAP_START %h after %s", name, readback, status_name(status)));
    end
    read_status(value);
    check(value[STATUS_WRITE_BUSY] == 1'b0 && value[STATUS_ARMED] == 1'b0,
          $sformatf("%s: STATUS %h", name, value));
    write_register(REG_STATE_WORDS, 32'd2);
    shadow_point(readback[23:0]);
  endtask

  // Gap at the core's GAP_START with N = 2, which must start at the value
  // read back from the ring side
  task automatic shadow_point(input logic [23:0] gap_start);
    longint      strobe_edge;
    gap_config_t config_value = '0;
    config_value.gap_start   = gap_start;
    config_value.state_words = 32'd2;
    arm_schedule();
    strobe_edge = core_cycle + 40;
    start_gap(config_value, strobe_edge, 0, 100, 100, 0);
    expect_report_after(plan_end_edge);
    wait_restore("reset sweep");
    wait_report(core_cycle + 4000, "reset sweep");
    read_register(REG_REPORT_STATUS, report_status);
    check((report_status & ~(32'h1 << REPORT_FRESH)) == report_value(4'h0, 4'h0, 4'hF, 1'b0, 1'b0, 1'b0),
          $sformatf("reset sweep: REPORT_STATUS %h", report_status));
    clear_irq();
  endtask

  // A reset of one domain at each cycle around the transfer of a report to
  // the ring side. The interrupt may rise only before the reset reaches the
  // ring side, and must be low after it. The gap itself goes on after a ring
  // reset alone.
  task automatic report_point(input bit ring_domain, input int offset);
    longint      strobe_edge;
    gap_config_t config_value = '0;

    config_value.state_words = 32'd2;
    write_register(REG_STATE_WORDS, 32'd2);
    arm_schedule();
    strobe_edge = core_cycle + 40;
    start_gap(config_value, strobe_edge, 0, 100, 100, 0);
    expect_report_after(plan_end_edge);
    if (ring_domain) begin
      wait_for_edge(plan_end_edge);
      ring_wait(offset);
      #(random_fraction_ns(RING_PERIOD_NS) * 1.0ns);
      ring_reset_pulse(RING_RESET_CYCLES);
      wait_restore("report sweep");
    end else begin
      wait_for_edge(plan_end_edge + longint'(offset));
      #(random_fraction_ns(core_period_ns / 2.0) * 1.0ns);
      core_reset_pulse(CORE_RESET_CYCLES);
    end
    wait_ready();
    check(!results_irq, $sformatf("report sweep %s %0d: results_irq high after the reset",
                                  ring_domain ? "ring" : "core", offset));
    ring_wait(40);
  endtask

  task automatic run_reset_sweep();
    watchdog_cycles = 500000;
    initial_reset(1'b0);
    for (int offset = -12; offset <= 24; offset++) begin
      sweep_point(1'b1, offset);
    end
    for (int offset = -90; offset <= 110; offset++) begin
      sweep_point(1'b0, offset);
    end
    for (int offset = 0; offset <= 12; offset++) begin
      report_point(1'b1, offset);
    end
    for (int offset = 0; offset <= 40; offset++) begin
      report_point(1'b0, offset);
    end
    short_gap(short_config(3, 100), 100, 100, 1'b1, "after the report sweep");
  endtask

  // --------------------------------------------------------------------------
  // state_port
  // --------------------------------------------------------------------------

  task automatic run_state_port();
    gap_config_t config_value;
    longint      strobe_edge;
    longint      gap_end;
    logic [31:0] value;
    int          cases [9][6];

    watchdog_cycles = 300000;
    initial_reset(1'b0);

    // STATE_WORDS, valid and ready percentages, GAP_LENGTH, extra words, early offer
    cases = '{'{0, 100, 100, 400, 3, 0},
              '{1, 50, 30, 400, 2, 10},
              '{3, 30, 100, 20, 0, 0},
              '{77, 70, 50, 200, 5, 0},
              '{127, 100, 20, 600, 1, 0},
              '{128, 90, 90, 100, 4, 20},
              '{200, 60, 60, 150, 0, 0},
              '{32'h1FF, 100, 100, 500, 2, 0},
              '{32'hFFFFFF05, 40, 40, 30, 1, 0}};
    for (int i = 0; i < 9; i++) begin
      config_value = short_config(cases[i][0], cases[i][3]);
      config_value.phase_advance = {$urandom};
      program_config(config_value);
      expect_register(REG_STATE_WORDS, cases[i][0] & 32'hFF, "STATE_WORDS field");
      expect_register(REG_PHASE_ADV, config_value.phase_advance & 32'h00FFFFFF, "PHASE_ADV field");
      arm_schedule();
      strobe_edge = core_cycle + 40;
      start_gap(config_value, strobe_edge, cases[i][4], cases[i][1], cases[i][2], cases[i][5]);
      expect_report_after(plan_end_edge);
      wait_restore($sformatf("state case %0d", i));
      if (cases[i][1] == 100 && cases[i][2] == 100) begin
        check(last_restore_cycles <= RESTORE_LIMIT,
              $sformatf("state case %0d: restore took %0d cycles", i, last_restore_cycles));
      end
      wait_report(core_cycle + 4000, "state case");
      clear_irq();
    end

    // Register writes during a gap leave it on its latched values
    config_value = short_config(16, 800);
    program_config(config_value);
    arm_schedule();
    strobe_edge = core_cycle + 40;
    start_gap(config_value, strobe_edge, 2, 100, 100, 0);
    expect_report_after(plan_end_edge);
    wait_for_edge(plan_start_edge + 30);
    write_register(REG_GAP_LENGTH, 32'd100000);
    write_register(REG_STATE_WORDS, 32'd100);
    write_register(REG_TIMING_ADV_LO, 32'h0);
    write_register(REG_PHASE_ADV, 32'h0);
    write_register(REG_WINDOW_MASK, 32'hF);
    wait_restore("writes during a gap");
    wait_report(core_cycle + 4000, "writes during a gap");
    read_report();
    check((report_status & ~(32'h1 << REPORT_FRESH)) == 32'h0,
          $sformatf("writes during a gap: REPORT_STATUS %h", report_status));
    clear_irq();

    // A start time met during a gap or its restore is skipped and stays armed
    config_value = short_config(64, 1500);
    config_value.gap_start = 24'd100;
    program_config(config_value);
    arm_schedule();
    strobe_edge = core_cycle + 40;
    start_gap(config_value, strobe_edge, 0, 100, 5, 0);
    gap_end = plan_end_edge;
    expect_report_after(gap_end);
    wait_for_edge(plan_start_edge + 200);
    write_register(REG_COMMAND, COMMAND_ARM);
    strobe_at(plan_start_edge + 400);
    wait_for_edge(gap_end + 100);
    strobe_at(gap_end + 200);
    wait_restore("start skipped during a gap");
    wait_report(core_cycle + 4000, "start skipped during a gap");
    clear_irq();
    read_status(value);
    check(value[STATUS_ARMED], "schedule not armed after a skipped start");
    strobe_edge = core_cycle + 40;
    start_gap(config_value, strobe_edge, 0, 100, 100, 0);
    expect_report_after(plan_end_edge);
    wait_restore("start after the skipped one");
    wait_report(core_cycle + 4000, "start after the skipped one");
    clear_irq();

    // DISARM
    arm_schedule();
    write_register(REG_COMMAND, COMMAND_DISARM);
    wait_status(STATUS_ARMED, 1'b0, 20, "DISARM");
    strobe_at(core_cycle + 20);
    core_wait(500);
  endtask

  // --------------------------------------------------------------------------
  // ring_frames
  // --------------------------------------------------------------------------

  task automatic run_ring_frames();
    logic [31:0] value;
    logic [31:0] data;
    logic [7:0]  status;
    logic [7:0]  address;
    frame_t      bytes;
    frame_t      reply;
    bit          valid [16];
    bit          reply_valid [16];
    logic [7:0]  unmapped [6];
    logic [3:0]  hop;

    watchdog_cycles = 200000;
    initial_reset(1'b0);
    check_all_reset("ring_frames reset");

    // Read and write fields of every configuration register
    for (int a = REG_WINDOW_MASK; a <= REG_PHASE_ADV; a++) begin
      address = 8'(a);
      data = $urandom;
      write_register(address, data);
      expect_register(address, data & register_mask(address), "field write");
      write_register(address, 32'hFFFFFFFF);
      expect_register(address, register_mask(address), "all-ones write");
    end
    write_register(REG_ENERGY_ADDR, 32'hFFFFFFFF);
    expect_register(REG_ENERGY_ADDR, 32'h3FF, "ENERGY_ADDR field");
    data = $urandom;
    write_register(REG_PEAK_FLOOR, data);
    expect_register(REG_PEAK_FLOOR, data & register_mask(REG_PEAK_FLOOR), "field write");
    write_register(REG_PEAK_FLOOR, 32'hFFFFFFFF);
    expect_register(REG_PEAK_FLOOR, register_mask(REG_PEAK_FLOOR), "all-ones write");
    write_register(REG_COMMAND, COMMAND_DISARM);
    expect_register(REG_COMMAND, 32'h0, "COMMAND is write-only");
    write_register(REG_IRQ_CLEAR, 32'h0);
    expect_register(REG_IRQ_CLEAR, 32'h0, "IRQ_CLEAR is write-only");

    // Unmapped addresses and read-only registers. 0x16 is PEAK_FLOOR from
    // release 1.1, so 0x17 is now the lowest unmapped address.
    unmapped = '{8'h17, 8'h1F, 8'h2B, 8'h40, 8'h80, 8'hFF};
    for (int i = 0; i < 6; i++) begin
      ring_access(1'b0, unmapped[i], 32'h0, value, status);
      check(status == FRAME_ERR, $sformatf("read of unmapped %h answered %s", unmapped[i], status_name(status)));
      ring_access(1'b1, unmapped[i], $urandom, value, status);
      check(status == FRAME_ERR, $sformatf("write of unmapped %h answered %s", unmapped[i], status_name(status)));
    end
    for (int a = 0; a < 256; a++) begin
      address = 8'(a);
      if (register_mapped(address) && register_read_only(address)) begin
        read_register(address, data);
        ring_access(1'b1, address, ~data, value, status);
        check(status == FRAME_ERR, $sformatf("write of read-only %h answered %s", address, status_name(status)));
        if (address != REG_STATUS) begin
          expect_register(address, data, "read-only after a refused write");
        end
      end
    end

    // Frames for other nodes pass unchanged but for the hop count
    write_register(REG_GAP_START, 32'h123);
    for (int h = 1; h < 16; h++) begin
      hop = 4'(h);
      bytes = make_frame(h % 2 == 0, hop, h % 3 == 0 ? REG_ID : REG_GAP_START, $urandom, 8'($urandom));
      bytes[0][7:5] = 3'($urandom);
      ring_frame(bytes, 7, reply, reply_valid);
      for (int i = 1; i < 7; i++) begin
        check(reply_valid[i] && reply[i] == bytes[i],
              $sformatf("hop %0d frame byte %0d came back %h, sent %h", h, i, reply[i], bytes[i]));
      end
    end
    expect_register(REG_GAP_START, 32'h123, "after frames for other nodes");

    // Reserved header bits of an addressed frame are forwarded unchanged
    bytes = make_frame(1'b0, 4'd0, REG_ID, 32'h0, 8'h00);
    bytes[0][7:5] = 3'b101;
    ring_frame(bytes, 7, reply, reply_valid);
    check(reply[0] == 8'hAF && reply[6] == FRAME_ACK && {reply[5], reply[4], reply[3], reply[2]} == ID_VALUE,
          $sformatf("addressed frame with reserved bits: %h %h", reply[0], reply[6]));

    // Short frames make no access
    for (int length = 1; length < 7; length++) begin
      bytes = make_frame(1'b1, 4'd0, REG_GAP_START, 32'h456, 8'h00);
      ring_frame(bytes, length, reply, reply_valid);
      for (int i = 1; i < length; i++) begin
        check(reply[i] == bytes[i], $sformatf("short write frame of %0d bytes changed byte %0d", length, i));
      end
      bytes = make_frame(1'b0, 4'd0, REG_ID, 32'h0, 8'h00);
      ring_frame(bytes, length < 3 ? length : 2, reply, reply_valid);
    end
    ring_wait(12);
    expect_register(REG_GAP_START, 32'h123, "after short frames");

    // A long frame is taken, and bytes after the seventh pass unchanged
    bytes = make_frame(1'b1, 4'd0, REG_GAP_START, 32'h789, 8'h00);
    ring_frame(bytes, 10, reply, reply_valid);
    check(reply[6] == FRAME_ACK, $sformatf("long write frame answered %h", reply[6]));
    for (int i = 7; i < 10; i++) begin
      check(reply_valid[i] && reply[i] == bytes[i], $sformatf("long frame byte %0d changed", i));
    end
    ring_wait(12);
    expect_register(REG_GAP_START, 32'h789, "after a long frame");

    // Back-to-back writes of a core register: BUSY or taken, never half
    for (int trial = 0; trial < 4; trial++) begin
      bytes = make_frame(1'b1, 4'd0, REG_GAP_LENGTH, 32'(1000 + trial), 8'h00);
      for (int i = 0; i < 7; i++) begin
        bytes[8 + i] = (i == 0) ? 8'h10 : (i == 1) ? REG_GAP_LENGTH : (i == 2) ? 8'(2000 + trial) :
                       (i == 3) ? 8'((2000 + trial) >> 8) : 8'h00;
      end
      for (int i = 0; i < 16; i++) begin
        valid[i] = (i < 7) || (i >= 8 && i < 15);
      end
      ring_stream(bytes, valid, 15 + trial, reply, reply_valid);
      check(reply[6] == FRAME_ACK, $sformatf("first of two writes answered %h", reply[6]));
      check(reply[14] == FRAME_ACK || reply[14] == FRAME_BUSY,
            $sformatf("second of two writes answered %h", reply[14]));
      ring_wait(12);
      expect_register(REG_GAP_LENGTH, reply[14] == FRAME_ACK ? 32'(2000 + trial) : 32'(1000 + trial),
                      "back-to-back writes");
    end

    // Ring registers and reads are never BUSY behind a core write
    bytes = make_frame(1'b1, 4'd0, REG_GAP_LENGTH, 32'd3000, 8'h00);
    bytes[8]  = 8'h10;
    bytes[9]  = REG_IRQ_CLEAR;
    bytes[14] = 8'h00;
    for (int i = 0; i < 16; i++) begin
      valid[i] = (i < 7) || (i >= 8 && i < 15);
    end
    ring_stream(bytes, valid, 15, reply, reply_valid);
    check(reply[14] == FRAME_ACK, $sformatf("IRQ_CLEAR behind a core write answered %h", reply[14]));

    // A write of ENERGY_ADDR clears ENERGY_STATUS.VALID at once
    ring_wait(12);
    write_register(REG_ENERGY_ADDR, 32'h005);
    ring_wait(40);
    read_register(REG_ENERGY_STATUS, value);
    check(value[0] && value[11:2] == 10'h005, $sformatf("ENERGY_STATUS %h before the second request", value));
    bytes = make_frame(1'b1, 4'd0, REG_ENERGY_ADDR, 32'h006, 8'h00);
    bytes[8]  = 8'h00;
    bytes[9]  = REG_ENERGY_STATUS;
    bytes[14] = 8'h00;
    ring_stream(bytes, valid, 15, reply, reply_valid);
    value = {reply[13], reply[12], reply[11], reply[10]};
    check(reply[14] == FRAME_ACK && (!value[0] || value[11:2] == 10'h006),
          $sformatf("ENERGY_STATUS %h read straight after a new request", value));

    ring_wait(12);
    write_busy_refusal();
  endtask

  // core_clk is held so that the transfer of the first write cannot end.
  // Every core register written behind it must be refused with BUSY and keep
  // its value on both sides, while reads and ring registers are answered.
  task automatic write_busy_refusal();
    gap_config_t config_value;
    logic [31:0] value;
    logic [31:0] kept;
    logic [31:0] attempt;
    logic [7:0]  status;
    logic [7:0]  address;

    config_value = short_config(6, 250);
    config_value.gap_start = 24'd80;
    program_config(config_value);
    read_status(value);
    check(!value[STATUS_WRITE_BUSY], $sformatf("STATUS %h before the held transfer", value));

    @(negedge core_clk);
    core_clock_held = 1'b1;
    config_value.gap_start = 24'd140;
    ring_access(1'b1, REG_GAP_START, {8'h0, config_value.gap_start}, value, status);
    check(status == FRAME_ACK, $sformatf("GAP_START write with core_clk held answered %s", status_name(status)));
    read_status(value);
    check(value[STATUS_WRITE_BUSY], $sformatf("STATUS %h with a write transfer in flight", value));
    expect_register(REG_GAP_START, {8'h0, config_value.gap_start}, "ring copy of a write in flight");

    for (int a = REG_COMMAND; a <= REG_PEAK_FLOOR; a++) begin
      address = 8'(a);
      if (core_register(address)) begin
        read_register(address, kept);
        attempt = (address == REG_COMMAND) ? COMMAND_ARM : ~kept;
        ring_access(1'b1, address, attempt, value, status);
        check(status == FRAME_BUSY,
              $sformatf("write of %h behind a transfer in flight answered %s", address, status_name(status)));
        expect_register(address, kept, "register after a write refused for WRITE_BUSY");
      end
    end
    ring_access(1'b1, REG_IRQ_CLEAR, 32'h0, value, status);
    check(status == FRAME_ACK, $sformatf("IRQ_CLEAR behind a transfer in flight answered %s", status_name(status)));
    read_status(value);
    check(value[STATUS_WRITE_BUSY], $sformatf("STATUS %h after the refused writes", value));

    // The core must end up with the first write alone
    core_clock_held = 1'b0;
    wait_status(STATUS_WRITE_BUSY, 1'b0, 4, "transfer after core_clk resumed");
    read_status(value);
    check(!value[STATUS_ARMED], $sformatf("STATUS %h after a refused ARM", value));
    gap_as_programmed(config_value, 100, 100, 1'b1, "gap after writes refused for WRITE_BUSY");
  endtask

  // --------------------------------------------------------------------------
  // peak_floor
  // --------------------------------------------------------------------------

  gap_config_t floor_config;
  longint      floor_edges [2];
  int          floor_windows;
  int          floor_source;
  peak_t       floor_reference [4];

  // Every floor gap restarts the front end with a dfe reset and places window
  // 0 at the same distance from it, so window 0 has the same stamp and words
  // in every gap. The floors are chosen from those words after the first gap.
  task automatic floor_gap_start(input int source, input int windows, input int shift);
    longint strobe_edge;
    longint start_edge;

    write_register(REG_COMMAND, COMMAND_NEW_ACCUM);
    fresh_pending     = 1'b1;
    floor_source      = source;
    floor_windows     = windows;
    signal_source     = (source == 2) ? 1 : 0;
    dfe_valid_percent = 100;
    @(negedge dfe_clk);
    dfe_reset_pulse(DFE_RESET_CYCLES);
    core_wait(300);

    floor_config = default_config();
    floor_config.window_mask  = (windows == 2) ? 4'h3 : 4'h1;
    floor_config.gain         = 3'((source == 0) ? workload_gain : (source == 1) ? energy_gain : peak_gain);
    floor_config.energy_shift = 5'(shift);
    strobe_edge = core_cycle + 3000;
    start_edge  = strobe_edge + longint'(floor_config.gap_start);
    floor_edges[0] = window_edge_for_sample(aligned_sample(start_edge + 300, 100), 100);
    floor_edges[1] = floor_edges[0] + WINDOW_SPACING;
    for (int w = 0; w < windows; w++) begin
      floor_config.win_start[w] = 24'(floor_edges[w] - start_edge);
    end
    floor_config.gap_length = floor_config.win_start[windows - 1] + 24'(WINDOW_SPAN + 64);
    program_config(floor_config);
    arm_schedule();
    start_gap(floor_config, strobe_edge, 0, 100, 100, 0);
    expect_report_after(plan_end_edge);
  endtask

  // Report of a floor gap against the model searched with `floor`
  task automatic floor_gap_finish(input logic [15:0] floor, input string what);
    window_t words;

    if (out_plan) begin
      wait_restore(what);
    end
    wait_report(plan_end_edge + longint'(floor_windows + 1) * WINDOW_LIMIT, what);
    read_report();
    check_report_status(report_value((floor_windows == 2) ? 4'h3 : 4'h1, 4'h0, 4'h0, 1'b0, 1'b0, 1'b1), what);
    for (int w = 0; w < floor_windows; w++) begin
      captured_window(floor_source, w, floor_edges[w], words);
      model_search(words, LANES, floor_config.doppler_base, floor_config.doppler_step,
                   int'(floor_config.energy_shift), w == 0, 0, int'(floor));
    end
    fresh_pending = 1'b0;
    check_peaks(what);
    check_search_cycles(what);

    // The floor filters the list, never the sums
    for (int i = 0; i < 4; i++) begin
      if (floor_reference[i].valid) begin
        check_energy(int'(floor_reference[i].pss), int'(floor_reference[i].timing), what);
      end
    end
    for (int i = 0; i < 4; i++) begin
      check_energy($urandom_range(2, 0), $urandom_range(255, 0), what);
    end
    clear_irq();
  endtask

  // A ring reset returns the core shadow to its reset values, so the search
  // settings are written again before the gap ends. NEW_ACCUM is repeated
  // because the documents do not say whether a ring reset drops it.
  task automatic floor_search_settings();
    write_register(REG_DOPPLER_BASE, floor_config.doppler_base);
    write_register(REG_DOPPLER_STEP, floor_config.doppler_step);
    write_register(REG_ENERGY_SHIFT, {27'h0, floor_config.energy_shift});
    write_register(REG_COMMAND, COMMAND_NEW_ACCUM);
  endtask

  task automatic run_peak_floor();
    logic [31:0] value;
    logic [31:0] data;
    logic [7:0]  status;
    logic [15:0] partial_floor;
    logic [15:0] high_floor;
    logic [15:0] fourth_floor;
    int          partial_entries;
    int          saturated_source;
    int          saturated_shift;
    bit          found;
    int          tries;
    longint      stamp;

    watchdog_cycles   = 1600000;
    floor_zero_writes = 1'b0;
    for (int i = 0; i < 4; i++) begin
      floor_reference[i] = '0;
    end
    initial_reset(1'b0);
    check_all_reset("peak_floor reset");

    // Field, and the reset value after a ring reset and a core reset alone
    data = $urandom | 32'h80010000;
    write_register(REG_PEAK_FLOOR, data);
    expect_register(REG_PEAK_FLOOR, {16'h0, data[15:0]}, "PEAK_FLOOR field");
    write_register(REG_PEAK_FLOOR, 32'hFFFFFFFF);
    expect_register(REG_PEAK_FLOOR, 32'h0000FFFF, "PEAK_FLOOR all-ones write");
    ring_wait(12);
    ring_reset_now();
    expect_register(REG_PEAK_FLOOR, 32'h0, "PEAK_FLOOR after a ring reset alone");
    write_register(REG_PEAK_FLOOR, {16'h0, 16'($urandom_range(65535, 1))});
    ring_wait(12);
    core_reset_now();
    expect_register(REG_PEAK_FLOOR, 32'h0, "PEAK_FLOOR after a core reset alone");

    // Two windows at floor 0. A floor written during either window must wait
    // for the next search, and either write would empty this list.
    floor_gap_start(0, 2, workload_shift);
    wait_restore("two windows");
    wait_for_edge(plan_end_edge + 2000);
    read_status(value);
    check(value[STATUS_SEARCH_ACTIVE], "two windows: no search running for the first PEAK_FLOOR write");
    write_register(REG_PEAK_FLOOR, 32'hFFFE);
    expect_register(REG_PEAK_FLOOR, 32'hFFFE, "PEAK_FLOOR written in the first window");
    wait_for_edge(plan_end_edge + WINDOW_NOMINAL + 2000);
    read_status(value);
    check(value[STATUS_SEARCH_ACTIVE], "two windows: no search running for the second PEAK_FLOOR write");
    write_register(REG_PEAK_FLOOR, 32'hFFFF);
    expect_register(REG_PEAK_FLOOR, 32'hFFFF, "PEAK_FLOOR written in the second window");
    floor_gap_finish(16'h0, "two windows, floor written in each");
    check(peak_count == 4, "two windows: the model's list is not full");

    // Floors from window 0 searched alone and afresh at the workload shift
    stamp = longint'(report_stamps[0]);
    model_search(window_from_stamp(0, stamp), LANES, doppler_base, doppler_step, workload_shift, 1'b1, 1);
    floor_reference = peaks;
    partial_entries = 3;
    while (partial_entries > 1
           && floor_reference[partial_entries - 1].value == floor_reference[partial_entries].value) begin
      partial_entries--;
    end
    partial_floor = floor_reference[partial_entries - 1].value;
    fourth_floor  = floor_reference[3].value;
    high_floor    = floor_reference[0].value + 16'd1;
    check(peak_count == 4 && partial_floor > floor_reference[partial_entries].value
          && floor_reference[0].value != 16'hFFFF,
          $sformatf("window 0 at stamp %0d gives no usable floors: %0d %0d %0d %0d", stamp,
                    floor_reference[0].value, floor_reference[1].value, floor_reference[2].value,
                    floor_reference[3].value));
    note($sformatf("floors: %0d for %0d entries, %0d equal to the fourth, %0d above every candidate",
                   partial_floor, partial_entries, fourth_floor, high_floor));

    // Floor 65535 on a window in which one to three candidates saturate. The
    // energy stream at its own shift saturates more and is the fallback.
    found            = 1'b0;
    saturated_source = 1;
    saturated_shift  = energy_shift;
    for (int source = 2; source >= 1 && !found; source--) begin
      for (int shift = 16; shift >= 0; shift--) begin
        model_search(window_from_stamp(source, stamp), LANES, doppler_base, doppler_step, shift, 1'b1, 1,
                     32'hFFFF);
        if (peak_count > 0) begin
          if (peak_count < 4) begin
            found            = 1'b1;
            saturated_source = source;
            saturated_shift  = shift;
          end
          break;
        end
      end
    end
    if (found) begin
      note($sformatf("floor 65535 on bench stream %0d at shift %0d", saturated_source, saturated_shift));
    end else begin
      note("no stream gives one to three saturated candidates, so floor 65535 is checked on a full list");
    end
    floor_gap_start(saturated_source, 1, saturated_shift);
    floor_gap_finish(16'hFFFF, "floor 65535 written in the last search");
    check(peak_count > 0 && (peak_count < 4 || !found),
          $sformatf("floor 65535: the model's list holds %0d entries", peak_count));
    for (int i = 0; i < peak_count; i++) begin
      check(peaks[i].value == 16'hFFFF, $sformatf("floor 65535: model entry %0d is %0d", i, peaks[i].value));
    end

    // Core reset alone: 0x16 is refused with BUSY during it, and the first
    // access after it writes the floor, repeated until ACK
    fork
      begin
        @(negedge core_clk);
        core_reset_pulse(200.0);
      end
      begin
        ring_wait(12);
        ring_access(1'b0, REG_PEAK_FLOOR, 32'h0, value, status);
        check(status == FRAME_BUSY, $sformatf("PEAK_FLOOR read during a core reset answered %s", status_name(status)));
        ring_access(1'b1, REG_PEAK_FLOOR, {16'h0, partial_floor}, value, status);
        check(status == FRAME_BUSY, $sformatf("PEAK_FLOOR write during a core reset answered %s", status_name(status)));
      end
    join
    tries = 0;
    do begin
      ring_access(1'b1, REG_PEAK_FLOOR, {16'h0, partial_floor}, value, status);
      tries++;
      check(status == FRAME_ACK || status == FRAME_BUSY,
            $sformatf("PEAK_FLOOR write after a core reset answered %s", status_name(status)));
    end while (status != FRAME_ACK && tries < 20);
    note($sformatf("PEAK_FLOOR write after the core reset taken at try %0d", tries));
    expect_register(REG_PEAK_FLOOR, {16'h0, partial_floor}, "first write after a core reset");
    wait_ready();
    ring_wait(12);

    // Writes refused for WRITE_BUSY in both orders. core_clk is held so that
    // the first transfer cannot end.
    wait_status(STATUS_WRITE_BUSY, 1'b0, 4, "before the held transfers");
    @(negedge core_clk);
    core_clock_held = 1'b1;
    ring_access(1'b1, REG_GAP_START, 32'd64, value, status);
    check(status == FRAME_ACK, $sformatf("GAP_START write with core_clk held answered %s", status_name(status)));
    read_status(value);
    check(value[STATUS_WRITE_BUSY], $sformatf("STATUS %h with a GAP_START transfer in flight", value));
    ring_access(1'b1, REG_PEAK_FLOOR, 32'h0, value, status);
    check(status == FRAME_BUSY,
          $sformatf("PEAK_FLOOR write behind a transfer in flight answered %s", status_name(status)));
    expect_register(REG_PEAK_FLOOR, {16'h0, partial_floor}, "PEAK_FLOOR after a write refused for WRITE_BUSY");
    core_clock_held = 1'b0;
    wait_status(STATUS_WRITE_BUSY, 1'b0, 4, "GAP_START transfer after core_clk resumed");

    read_register(REG_ENERGY_SHIFT, data);
    @(negedge core_clk);
    core_clock_held = 1'b1;
    ring_access(1'b1, REG_PEAK_FLOOR, {16'h0, partial_floor}, value, status);
    check(status == FRAME_ACK, $sformatf("PEAK_FLOOR write with core_clk held answered %s", status_name(status)));
    ring_access(1'b1, REG_ENERGY_SHIFT, ~data, value, status);
    check(status == FRAME_BUSY,
          $sformatf("ENERGY_SHIFT write behind a PEAK_FLOOR transfer answered %s", status_name(status)));
    expect_register(REG_ENERGY_SHIFT, data, "ENERGY_SHIFT after a write refused for WRITE_BUSY");
    core_clock_held = 1'b0;
    wait_status(STATUS_WRITE_BUSY, 1'b0, 4, "PEAK_FLOOR transfer after core_clk resumed");
    expect_register(REG_PEAK_FLOOR, {16'h0, partial_floor}, "PEAK_FLOOR after its held transfer");

    floor_gap_start(0, 1, workload_shift);
    floor_gap_finish(partial_floor, "floor written first after a core reset");
    check(peak_count == partial_entries && peaks[partial_entries - 1].value == partial_floor,
          $sformatf("floor %0d: the model's list holds %0d entries, expected %0d ending at the floor",
                    partial_floor, peak_count, partial_entries));

    // Ring reset alone late in the gap. The first access after it writes the
    // floor, which the search at the gap end must use.
    floor_gap_start(0, 1, workload_shift);
    wait_for_edge(plan_end_edge - 1000);
    @(negedge ring_clk);
    #(1.0ns);
    ring_reset_pulse(RING_RESET_CYCLES);
    ring_wait(1);
    ring_access(1'b1, REG_PEAK_FLOOR, {16'h0, high_floor}, value, status);
    check(status == FRAME_ACK, $sformatf("first PEAK_FLOOR write after a ring reset answered %s", status_name(status)));
    expect_register(REG_PEAK_FLOOR, {16'h0, high_floor}, "first write after a ring reset");
    floor_search_settings();
    check(core_cycle + 100 < plan_end_edge, "writes after the ring reset ended too close to the gap end");
    floor_gap_finish(high_floor, "floor written first after a ring reset");
    check(peak_count == 0, $sformatf("floor %0d: the model's list holds %0d entries", high_floor, peak_count));
    for (int i = 0; i < 4; i++) begin
      check(report_peaks[i] == 32'h0, $sformatf("floor above every candidate: PEAK%0d reads %h", i, report_peaks[i]));
    end

    // Ring reset alone during the capture with the floor left at its reset
    // value. The search takes the floor from the shadow at its start.
    expect_register(REG_PEAK_FLOOR, {16'h0, high_floor}, "PEAK_FLOOR before a ring reset during a gap");
    floor_gap_start(0, 1, workload_shift);
    wait_for_edge(plan_start_edge + 20000);
    ring_reset_now();
    expect_register(REG_PEAK_FLOOR, 32'h0, "PEAK_FLOOR after a ring reset during a gap");
    floor_search_settings();
    floor_gap_finish(16'h0, "floor after a ring reset during the gap");
    check(peak_count == 4, "ring reset during a gap: the model's list is not full");

    // A candidate equal to the floor enters as the fourth entry
    write_register(REG_PEAK_FLOOR, {16'h0, fourth_floor});
    floor_gap_start(0, 1, workload_shift);
    floor_gap_finish(fourth_floor, "floor equal to the fourth entry");
    check(peak_count == 4 && peaks[3].value == fourth_floor,
          $sformatf("floor %0d: the model's list holds %0d entries", fourth_floor, peak_count));
  endtask

  // --------------------------------------------------------------------------
  // peak_floor_sweep
  // --------------------------------------------------------------------------

  // One PEAK_FLOOR write with a reset of one domain placed `offset` cycles of
  // that domain after its first byte, timed and judged as in sweep_point.
  // Every value written lies above every candidate of the workload window.
  task automatic floor_sweep_point(input bit ring_domain, input int offset, output logic [7:0] status,
                                   output logic [15:0] readback);
    logic [15:0] written;
    logic [31:0] value;
    real         frame_ns;
    real         reset_ns;
    real         release_ns;
    real         period;
    bit          reset_first;
    bit          reset_last;
    string       name;

    written = 16'hF000 | 16'($urandom_range(4095, 0));
    period  = ring_domain ? RING_PERIOD_NS : core_period_ns;
    name    = $sformatf("floor sweep %s %0d", ring_domain ? "ring" : "core", offset);

    @(negedge ring_clk);
    frame_ns = $realtime / 1.0ns + 40.0 * RING_PERIOD_NS;
    reset_ns = frame_ns + real'(offset) * period + 0.3;
    if (ring_domain) begin
      release_ns  = reset_ns + real'(RING_RESET_CYCLES) * RING_PERIOD_NS;
      reset_first = release_ns < frame_ns - 1.5 * RING_PERIOD_NS;
    end else begin
      release_ns  = reset_ns + real'(CORE_RESET_CYCLES) * core_period_ns;
      reset_first = release_ns + 3.0 * core_period_ns + 4.0 * RING_PERIOD_NS < frame_ns + 0.5 * RING_PERIOD_NS;
    end
    reset_last = reset_ns > frame_ns + 18.5 * RING_PERIOD_NS;
    fork
      begin
        wait_until_ns(frame_ns - RING_PERIOD_NS / 2.0);
        ring_access(1'b1, REG_PEAK_FLOOR, {16'h0, written}, value, status);
      end
      begin
        wait_until_ns(reset_ns);
        if (ring_domain) begin
          ring_reset_pulse(RING_RESET_CYCLES);
        end else begin
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      end
    join
    wait_ready();
    ring_wait(12);
    read_register(REG_PEAK_FLOOR, value);
    check(value[31:16] == 16'h0, $sformatf("%s: PEAK_FLOOR upper bits set: %h", name, value));
    readback = value[15:0];
    if (reset_first) begin
      check(status == FRAME_ACK && readback == written,
            $sformatf("%s: write after the reset answered %s, PEAK_FLOOR %h", name, status_name(status), readback));
    end else if (reset_last) begin
      check(status == FRAME_ACK && readback == 16'h0,
            $sformatf("%s: write before the reset answered %s, PEAK_FLOOR %h", name, status_name(status), readback));
    end else if (ring_domain) begin
      check(readback == 16'h0, $sformatf("%s: PEAK_FLOOR %h, expected the reset value", name, readback));
    end else begin
      check(status == FRAME_ACK || status == FRAME_BUSY, $sformatf("%s: write answered %s", name, status_name(status)));
      check(readback == 16'h0 || (readback == written && status == FRAME_ACK),
            $sformatf("%s: PEAK_FLOOR %h after %s", name, readback, status_name(status)));
    end
    read_status(value);
    check(!value[STATUS_WRITE_BUSY], $sformatf("%s: STATUS %h", name, value));
  endtask

  // Each sweep runs a search at the first point where an acknowledged write
  // changes outcome: upward where the reset cleared it, downward where it
  // was kept. The search must use exactly the value read back.
  task automatic run_peak_floor_sweep();
    logic [7:0]  status;
    logic [15:0] readback;
    int          low;
    int          high;
    int          offset;
    int          outcome;
    int          previous;
    bit          searched;
    string       name;

    watchdog_cycles   = 1500000;
    floor_zero_writes = 1'b0;
    for (int i = 0; i < 4; i++) begin
      floor_reference[i] = '0;
    end
    initial_reset(1'b0);

    for (int downward = 0; downward < 2; downward++) begin
      for (int ring_domain = 1; ring_domain >= 0; ring_domain--) begin
        low      = ring_domain ? -12 : -90;
        high     = ring_domain ? 24 : 110;
        previous = -1;
        searched = 1'b0;
        for (int step = 0; step <= high - low; step++) begin
          offset = downward ? high - step : low + step;
          floor_sweep_point(ring_domain, offset, status, readback);
          outcome = {status == FRAME_ACK, readback != 16'h0};
          if (!searched && previous >= 0 && outcome != previous && status == FRAME_ACK
              && (readback != 16'h0) == downward) begin
            name = $sformatf("floor sweep %s %0d, PEAK_FLOOR %h", ring_domain ? "ring" : "core", offset, readback);
            note(name);
            floor_gap_start(0, 1, workload_shift);
            floor_gap_finish(readback, name);
            check(peak_count == ((readback == 16'h0) ? 4 : 0),
                  $sformatf("%s: the model's list holds %0d entries", name, peak_count));
            searched = 1'b1;
          end
          previous = outcome;
        end
        check(searched, $sformatf("%s sweep %s: no change of outcome was searched",
                                  ring_domain ? "ring" : "core", downward ? "downward" : "upward"));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // report_abort
  // --------------------------------------------------------------------------

  localparam int ABORT_OFFSET = 5000;

  // Gap with no window, 300 cycles long, whose report must read exactly
  // `expected`. The report is left unacknowledged.
  task automatic exact_report_gap(input logic [31:0] expected, input string what);
    gap_config_t config_value;
    longint      strobe_edge;

    config_value = short_config(2, 300);
    program_config(config_value);
    arm_schedule();
    strobe_edge = core_cycle + 40;
    start_gap(config_value, strobe_edge, 0, 100, 100, 0);
    expect_report_after(plan_end_edge);
    wait_restore(what);
    wait_report(core_cycle + 4000, what);
    read_report();
    check_report_status(expected, what);
    check_empty_peaks(what);
  endtask

  // Window 0 alone, starting 500 cycles into the gap and complete 400
  // cycles before its end
  function automatic gap_config_t window_config();
    gap_config_t config_value = short_config(2, 0);
    config_value.window_mask  = 4'h1;
    config_value.win_start[0] = 24'd500;
    config_value.gap_length   = 24'(500 + WINDOW_SPAN + 400);
    return config_value;
  endfunction

  // Gap with window 0 captured. Its search starts 3 cycles after the nominal
  // gap end, at `search_edge`.
  task automatic searched_gap(input string what, output longint search_edge);
    gap_config_t config_value;
    longint      strobe_edge;

    config_value = window_config();
    program_config(config_value);
    arm_schedule();
    strobe_edge = core_cycle + 40;
    start_gap(config_value, strobe_edge, 0, 100, 100, 0);
    search_edge = plan_end_edge + 3;
    wait_for_edge(plan_end_edge);
    wait_restore(what);
  endtask

  // Gap programmed and armed during the search that starts at `search_edge`,
  // with its nominal start edge ABORT_OFFSET cycles into that search. The
  // search is aborted at once and sends no report.
  task automatic aborting_gap(input gap_config_t config_value, input longint search_edge,
                              input string what);
    longint      start_edge;
    logic [31:0] value;

    start_edge = search_edge + ABORT_OFFSET;
    wait_for_edge(search_edge + 1);
    program_config(config_value);
    arm_schedule();
    read_status(value);
    check(value[STATUS_SEARCH_ACTIVE] && value[STATUS_ARMED],
          $sformatf("%s: STATUS %h before the gap start, expected a search running and the schedule armed",
                    what, value));
    start_gap(config_value, start_edge - longint'(config_value.gap_start), 0, 100, 100, 0);

    // The aborted search would have run for at least WINDOW_NOMINAL cycles
    wait_for_edge(start_edge + 40);
    read_status(value);
    check(!value[STATUS_SEARCH_ACTIVE] && value[STATUS_GAP_ACTIVE],
          $sformatf("%s: STATUS %h after the gap start, expected the search aborted and the gap active",
                    what, value));
  endtask

  // The report that is due while R1 is still unacknowledged is discarded.
  // R1 must then still be in the mirror, without ABORTED.
  task automatic read_first_report(input string what);
    check(results_irq, $sformatf("%s: results_irq fell without IRQ_CLEAR", what));
    read_report();
    check_report_status(32'h0, what);
    check_empty_peaks(what);
    clear_irq();
  endtask

  // Each task call is inlined into the test's process when the bench is
  // built, so the three parts share one loop and each step has a single
  // call site. That keeps the compile time of the bench in bounds.
  task automatic run_report_abort();
    gap_config_t config_value;
    longint      search_edge;
    longint      search_end;
    logic [31:0] value;
    logic [31:0] expected;
    string       part_name [3];
    string       gap_name [2];

    watchdog_cycles   = 1000000;
    out_ready_percent = 100;
    initial_reset(1'b0);

    // Part 0: C has no window and ends with R1 unacknowledged. Part 1: C has
    // a captured window, searched to its end with R1 unacknowledged. Part 2:
    // C ends while ring_clk is in reset, with no report pending.
    part_name = '{"gap C", "gap C with a window", "gap C with a ring reset"};
    gap_name  = '{"D", "after D"};
    for (int part = 0; part < 3; part++) begin
      if (part < 2) begin
        exact_report_gap(32'h0, $sformatf("%s: gap A", part_name[part]));
      end
      searched_gap($sformatf("%s: gap B", part_name[part]), search_edge);

      config_value = (part == 1) ? window_config() : short_config(2, (part == 2) ? 2000 : 300);
      aborting_gap(config_value, search_edge, part_name[part]);

      if (part == 1) begin
        wait_for_edge(plan_end_edge);
        wait_restore(part_name[part]);
        search_end = plan_end_edge + 3 + WINDOW_LIMIT + 40;
        wait_for_edge(plan_end_edge + 2000);
        read_status(value);
        check(value[STATUS_SEARCH_ACTIVE],
              $sformatf("%s: STATUS %h, expected its search running", part_name[part], value));
        wait_for_edge(search_end + 20);
        read_status(value);
        check(!value[STATUS_SEARCH_ACTIVE],
              $sformatf("%s: STATUS %h %0d cycles after its search start", part_name[part], value,
                        search_end + 20 - plan_end_edge - 3));
      end

      // The reset runs from 300 cycles before the nominal gap end to about
      // 140 after it, far beyond the synchronizer delays on both sides.
      if (part == 2) begin
        wait_for_edge(plan_end_edge - 300);
        @(negedge ring_clk);
        ring_reset_pulse(100);
        wait_restore(part_name[part]);
        wait_ready();
        core_wait(2000);
        check(!results_irq, $sformatf("%s: results_irq high after the reset", part_name[part]));
        expect_register(REG_REPORT_STATUS, 32'h0, $sformatf("%s: mirror after the reset", part_name[part]));
      end else begin
        if (part == 0) begin
          wait_restore(part_name[part]);
        end
        wait_for_edge(plan_end_edge + 200);
        read_first_report($sformatf("%s: R1", part_name[part]));
      end

      // Gap D carries ABORTED, the gap after it nothing
      for (int gap = 0; gap < 2; gap++) begin
        expected = (gap == 1) ? 32'h0 : report_value(4'h0, 4'h0, 4'h0, 1'b1, part < 2, 1'b0);
        exact_report_gap(expected, $sformatf("%s: gap %s", part_name[part], gap_name[gap]));
        clear_irq();
      end
    end
  endtask

  initial begin : main
    core_rst_n      = 1'b0;
    dfe_rst_n       = 1'b0;
    ring_rst_n      = 1'b0;
    dfe_valid       = 1'b0;
    dfe_data        = '0;
    state_in_valid  = 1'b0;
    state_in_data   = '0;
    state_out_ready = 1'b0;
    ring_in_valid   = 1'b0;
    ring_in_data    = '0;
    frame_strobe    = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    errors          = 0;
    monitors_on     = 1'b0;
    watchdog_cycles = 0;
    core_cycle      = 0;
    irq_expected    = 1'b0;
    irq_may_fall    = 1'b0;
    irq_rises       = 0;
    ring_busy       = 1'b0;
    in_idle_valid   = 1'b0;
    in_withdraw     = 1'b0;
    out_ready_percent = 50;
    signal_source     = 0;
    dfe_valid_percent = 100;
    input_count     = 0;
    input_last_edge = 0;
    for (int s = 0; s < OUTPUT_SAMPLES; s++) begin
      sample_edge[s] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      history_taken[i]    = 1'b0;
      history_data[i]     = 8'h00;
      history_position[i] = 0;
      history_header[i]   = 8'h00;
    end
    clear_state_plan();
    forget_store(0);
    forget_store(1);
    clear_peaks();

    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.9042;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    floor_zero_writes = $test$plusargs("peak_floor_zero");
    load_data();
    check_golden();
    note($sformatf("test %s, core_clk period %0.4f ns, LANES %0d", test_name, core_period_ns, LANES));

    case (test_name)
      "workload":         run_workload();
      "energy":           run_energy();
      "collisions":       run_collisions();
      "resets":           run_resets();
      "reset_traffic":    run_reset_traffic();
      "reset_sweep":      run_reset_sweep();
      "state_port":       run_state_port();
      "ring_frames":      run_ring_frames();
      "peak_floor":       run_peak_floor();
      "peak_floor_sweep": run_peak_floor_sweep();
      "report_abort":     run_report_abort();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
