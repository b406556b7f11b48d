// ============================================================================
// gap_sequencer.sv
// Frame timer, gap and window events, search control
// ============================================================================

module gap_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        frame_strobe,
  input  logic        ring_reset,
  input  logic        dfe_reset,

  input  logic [3:0]  window_mask,
  input  logic [23:0] gap_start_time,
  input  logic [23:0] gap_length,
  input  logic [95:0] window_start_time,
  input  logic [31:0] doppler_base,
  input  logic [31:0] doppler_step,
  input  logic [4:0]  energy_shift,
  input  logic [15:0] peak_floor,
  input  logic        arm,
  input  logic        disarm,
  input  logic        new_accum,

  output logic        capture_enable,
  output logic        capture_active,
  output logic [1:0]  capture_window,
  input  logic        word_written,
  input  logic        window_full,
  input  logic [23:0] window_stamp,

  output logic        gap_start,
  output logic        gap_end,
  input  logic        serving_busy,

  output logic        search_start,
  output logic        search_abort,
  output logic        search_active,
  output logic [1:0]  search_window,
  output logic        search_fresh,
  output logic [31:0] search_doppler_base,
  output logic [31:0] search_doppler_step,
  output logic [4:0]  search_energy_shift,
  output logic [15:0] search_peak_floor,
  input  logic        correlator_busy,
  input  logic        combiner_busy,
  input  logic        window_done,

  output logic        report_send,
  output logic [14:0] report_status,
  output logic [95:0] report_stamps,
  output logic [15:0] report_cycles,
  output logic        armed,
  output logic        gap_active
);

  // --------------------------------------------------------------------------
  // Frame timer
  // --------------------------------------------------------------------------

  logic        strobe_pin;
  logic        strobe_live;
  logic        strobe_taken;
  logic [23:0] frame_count;
  logic        frame_valid;
  logic        start_match;

  always_ff @(posedge clk) begin
    strobe_pin <= frame_strobe;
  end

  // The pin register has no reset, so a strobe that it took during reset is
  // masked by strobe_live and does not define the frame time.
  assign strobe_taken = strobe_pin && strobe_live;

  // frame_count holds the frame time of the last edge unless that edge took
  // the strobe, when the frame time is 0. start_match is the comparison for
  // that edge, one cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_live <= 1'b0;
      frame_count <= '0;
      frame_valid <= 1'b0;
      start_match <= 1'b0;
    end else begin
      strobe_live <= 1'b1;

      if (strobe_taken) begin
        frame_count <= 24'd1;
        frame_valid <= 1'b1;
        start_match <= gap_start_time == 24'd0;
      end else begin
        frame_count <= frame_count + 24'd1;
        start_match <= frame_valid && frame_count == gap_start_time;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arming and gap start
  // --------------------------------------------------------------------------

  logic gap_starting;
  logic gap_running;

  assign gap_starting = start_match
                     && armed
                     && !gap_active
                     && !serving_busy
                     && !ring_reset;

  always_ff @(posedge clk) begin
    if (reset || ring_reset) begin
      armed <= 1'b0;
    end else if (disarm) begin
      armed <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
    end else if (gap_starting) begin
      armed <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Schedule latched at gap start
  // --------------------------------------------------------------------------

  // These registers are cleared by core reset alone, so a ring reset during
  // a gap leaves the running gap, its restore and its search untouched.
  logic [23:0] length_latched;
  logic [23:0] window_start_latched [4];
  logic [3:0]  mask_latched;
  logic [3:0]  zero_due;
  logic [3:0]  one_due;
  logic        length_short;

  for (genvar w = 0; w < 4; w++) begin : g_immediate
    assign zero_due[w] = window_mask[w] && window_start_time[24 * w +: 24] == 24'd0;
    assign one_due[w]  = window_mask[w] && window_start_time[24 * w +: 24] == 24'd1;
  end

  // A gap length of 0 is taken as 1, so the gap end never shares a cycle
  // with the gap start.
  assign length_short = gap_length[23:1] == 23'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      length_latched <= '0;
      mask_latched   <= '0;
      for (int w = 0; w < 4; w++) begin
        window_start_latched[w] <= '0;
      end
    end else if (gap_starting) begin
      length_latched <= length_short ? 24'd1 : gap_length;
      mask_latched   <= window_mask;
      for (int w = 0; w < 4; w++) begin
        window_start_latched[w] <= window_start_time[24 * w +: 24];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gap timer and event compares
  // --------------------------------------------------------------------------

  // Every gap and window event is acted on exactly two cycles after its
  // nominal edge, so events keep their order. gap_time is the offset of the
  // current edge from the gap start edge and starts at 2, the offset of the
  // edge that acts on the start. Offsets 0 and 1 are decided from the live
  // shadow in the start cycle.
  logic [23:0] gap_time;
  logic [3:0]  window_due;
  logic        end_due;
  logic [3:0]  due_now;
  logic        end_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      gap_time   <= '0;
      window_due <= '0;
      end_due    <= 1'b0;
    end else if (gap_starting) begin
      gap_time   <= 24'd2;
      window_due <= one_due;
      end_due    <= length_short;
    end else if (gap_running) begin
      gap_time <= gap_time + 24'd1;
      end_due  <= gap_time == length_latched;
      for (int w = 0; w < 4; w++) begin
        window_due[w] <= mask_latched[w] && gap_time == window_start_latched[w];
      end
    end else begin
      window_due <= '0;
      end_due    <= 1'b0;
    end
  end

  assign due_now = gap_starting ? zero_due : (gap_running ? window_due : 4'b0000);
  assign end_now = gap_running && end_due;

  // --------------------------------------------------------------------------
  // Window capture
  // --------------------------------------------------------------------------

  logic [3:0]  captured;
  logic [3:0]  invalidated;
  logic [3:0]  missed;
  logic        capture_busy;
  logic        first_word_seen;
  logic [3:0]  enable_low_count;
  logic [23:0] stamp [4];

  logic [3:0]  captured_next;
  logic [3:0]  invalidated_next;
  logic [3:0]  missed_next;
  logic        busy_next;
  logic [1:0]  window_next;
  logic [3:0]  first_due;
  logic [1:0]  first_index;
  logic        enable_ready;

  assign capture_enable = capture_busy;
  assign capture_active = capture_busy;

  // The front end opens a window on a rising capture_enable that it samples
  // at a dfe_clk edge, and its own reset sets that sample high. So a window
  // can start only after capture_enable has been low for nine core_clk
  // cycles outside a dfe_clk reset, and one that starts sooner is MISSED.
  assign enable_ready = enable_low_count[3];

  always_comb begin
    first_due   = 4'b0000;
    first_index = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (due_now[w]) begin
        first_due   = 4'b0001 << w;
        first_index = 2'(w);
      end
    end
  end

  always_comb begin
    captured_next    = gap_starting ? 4'b0000 : captured;
    invalidated_next = gap_starting ? 4'b0000 : invalidated;
    missed_next      = gap_starting ? 4'b0000 : missed;
    busy_next        = capture_busy;
    window_next      = capture_window;

    // Running capture
    if (capture_busy) begin
      if (window_full) begin
        captured_next[capture_window] = 1'b1;
        busy_next                     = 1'b0;
      end else if (dfe_reset) begin
        invalidated_next[capture_window] = 1'b1;
        busy_next                        = 1'b0;
      end else if (end_now) begin
        missed_next[capture_window] = 1'b1;
        busy_next                   = 1'b0;
      end
    end

    // Window starts
    if (end_now || capture_busy) begin
      missed_next = missed_next | due_now;
    end else if (due_now != 4'b0000) begin
      missed_next = missed_next | (due_now & ~first_due);
      if (dfe_reset) begin
        invalidated_next = invalidated_next | first_due;
      end else if (!enable_ready) begin
        missed_next = missed_next | first_due;
      end else begin
        busy_next   = 1'b1;
        window_next = first_index;
      end
    end

    // Windows left at gap end
    if (end_now) begin
      missed_next = missed_next
                  | (mask_latched & ~(captured_next | invalidated_next | missed_next));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      captured         <= '0;
      invalidated      <= '0;
      missed           <= '0;
      capture_busy     <= 1'b0;
      capture_window   <= '0;
      enable_low_count <= 4'd8;
      first_word_seen  <= 1'b0;
      for (int w = 0; w < 4; w++) begin
        stamp[w] <= '0;
      end
    end else begin
      captured       <= captured_next;
      invalidated    <= invalidated_next;
      missed         <= missed_next;
      capture_busy   <= busy_next;
      capture_window <= window_next;

      if (capture_busy || dfe_reset) begin
        enable_low_count <= 4'd0;
      end else if (!enable_ready) begin
        enable_low_count <= enable_low_count + 4'd1;
      end

      // Stamp of the first word
      if (!capture_busy) begin
        first_word_seen <= 1'b0;
      end else if (word_written && !first_word_seen) begin
        first_word_seen       <= 1'b1;
        stamp[capture_window] <= window_stamp;
      end

      if (gap_starting) begin
        for (int w = 0; w < 4; w++) begin
          stamp[w] <= '0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gap events and activity
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      gap_start   <= 1'b0;
      gap_end     <= 1'b0;
      gap_running <= 1'b0;
      gap_active  <= 1'b0;
    end else begin
      gap_start <= gap_starting;
      gap_end   <= end_now;

      if (gap_starting) begin
        gap_running <= 1'b1;
      end else if (end_now) begin
        gap_running <= 1'b0;
      end

      // serving_busy rises in the cycle after gap_start and the gap end
      // comes at least one cycle later, so busy is already up when the gap
      // stops running.
      if (gap_starting) begin
        gap_active <= 1'b1;
      end else if (!gap_running && !serving_busy) begin
        gap_active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Search control
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SEARCH_IDLE   = 2'd0,
    SEARCH_SELECT = 2'd1,
    SEARCH_WAIT   = 2'd2
  } search_state_t;

  search_state_t search_state;
  logic [3:0]    remaining;
  logic [3:0]    next_window;
  logic [1:0]    next_index;
  logic          first_window;
  logic [15:0]   cycle_count;
  logic          fresh_pending;
  logic          aborted;
  logic          report_fresh;
  logic          engines_idle;
  logic          abort_now;

  always_comb begin
    next_window = 4'b0000;
    next_index  = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (remaining[w]) begin
        next_window = 4'b0001 << w;
        next_index  = 2'(w);
      end
    end
  end

  assign engines_idle = !correlator_busy && !combiner_busy;

  assign abort_now = gap_starting
                  && (search_state == SEARCH_WAIT
                      || (search_state == SEARCH_SELECT && remaining != 4'b0000));

  always_ff @(posedge clk) begin
    if (reset) begin
      search_state        <= SEARCH_IDLE;
      remaining           <= '0;
      first_window        <= 1'b0;
      search_start        <= 1'b0;
      search_abort        <= 1'b0;
      search_active       <= 1'b0;
      search_window       <= '0;
      search_doppler_base <= '0;
      search_doppler_step <= '0;
      search_energy_shift <= '0;
      search_peak_floor   <= '0;
      cycle_count         <= '0;
      report_cycles       <= '0;
      report_send         <= 1'b0;
      report_fresh        <= 1'b0;
      aborted             <= 1'b0;
      search_fresh        <= 1'b1;
      fresh_pending       <= 1'b0;
    end else begin
      search_start <= 1'b0;
      search_abort <= 1'b0;
      report_send  <= 1'b0;

      // ABORTED is cleared one cycle after the report, once it has been taken
      if (report_send) begin
        aborted <= 1'b0;
      end

      // NEW_ACCUM during a search applies after it
      if (new_accum) begin
        if (search_state == SEARCH_IDLE) begin
          search_fresh <= 1'b1;
        end else begin
          fresh_pending <= 1'b1;
        end
      end

      if (abort_now) begin
        search_state  <= SEARCH_IDLE;
        search_abort  <= 1'b1;
        search_active <= 1'b0;
        search_fresh  <= 1'b1;
        fresh_pending <= 1'b0;
        aborted       <= 1'b1;
      end else begin
        unique case (search_state)
          SEARCH_IDLE: begin
            if (end_now) begin
              search_state  <= SEARCH_SELECT;
              remaining     <= captured_next;
              first_window  <= 1'b1;
              report_fresh  <= 1'b0;
              report_cycles <= '0;
              search_active <= captured_next != 4'b0000;
            end
          end

          SEARCH_SELECT: begin
            if (remaining == 4'b0000) begin
              search_state  <= SEARCH_IDLE;
              search_active <= 1'b0;
              report_send   <= 1'b1;
              if (fresh_pending || new_accum) begin
                search_fresh  <= 1'b1;
                fresh_pending <= 1'b0;
              end
            end else if (engines_idle) begin
              search_state  <= SEARCH_WAIT;
              search_start  <= 1'b1;
              search_window <= next_index;
              remaining     <= remaining & ~next_window;
              cycle_count   <= '0;
              first_window  <= 1'b0;

              // Search parameters are held for the whole search
              if (first_window) begin
                report_fresh        <= search_fresh;
                search_doppler_base <= doppler_base;
                search_doppler_step <= doppler_step;
                search_energy_shift <= energy_shift;
                search_peak_floor   <= peak_floor;
              end
            end
          end

          SEARCH_WAIT: begin
            if (cycle_count != 16'hFFFF) begin
              cycle_count <= cycle_count + 16'd1;
            end
            if (window_done) begin
              search_state  <= SEARCH_SELECT;
              report_cycles <= cycle_count;
              search_fresh  <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  // OVERRUN (bit 13) is added by the report channel sender.
  assign report_status = {report_fresh, 1'b0, aborted, missed, invalidated, captured};

  for (genvar w = 0; w < 4; w++) begin : g_stamps
    assign report_stamps[24 * w +: 24] = stamp[w];
  end

endmodule
