// ============================================================================
// dfe_frontend.sv
// DFE decimation, window gating and packing
// ============================================================================

module dfe_frontend (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic [63:0] dfe_data,
  input  logic        dfe_valid,
  input  logic        capture_enable,
  input  logic [2:0]  gain,
  output logic [63:0] pack_data,
  output logic        pack_toggle,
  output logic [23:0] pack_stamp
);

  localparam int CHANNELS = 4;

  logic [63:0] data_pin;
  logic        valid_pin;

  logic [2:0]  cic_phase;
  logic        cic_last;
  logic        cic_output_valid;
  logic        halfband_odd;
  logic        shift_even;
  logic        shift_odd;
  logic        mac_run;
  logic [2:0]  mac_step;
  logic [13:0] coefficient;
  logic        subtract;
  logic        accumulate_clear;
  logic        accumulate_add;
  logic        sample_ready;
  logic [23:0] sample_index;

  logic        enable_sample;
  logic        enable_previous;
  logic        enable_rise;
  logic [2:0]  gain_sample;
  logic [2:0]  window_gain;
  logic [2:0]  scale_gain;
  logic        window_pending;
  logic        window_active;
  logic        window_stop;
  logic        window_open;
  logic        window_first;
  logic        word_high;
  logic        word_load;
  logic [8:0]  word_count;
  logic [31:0] samples;
  logic [31:0] half_word;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    data_pin <= dfe_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pin <= 1'b0;
    end else begin
      valid_pin <= dfe_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Decimation sequencer
  // --------------------------------------------------------------------------

  // All four channels run in lock-step, so one sequencer serves them. The
  // multiply-accumulate starts after every odd CIC output and takes eight
  // cycles, while the next odd output is at least 16 cycles away.
  assign cic_last   = cic_phase == 3'd7;
  assign shift_even = cic_output_valid && !halfband_odd;
  assign shift_odd  = cic_output_valid && halfband_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      cic_phase        <= '0;
      cic_output_valid <= 1'b0;
      halfband_odd     <= 1'b0;
    end else begin
      if (valid_pin) begin
        cic_phase <= cic_phase + 3'd1;
      end
      cic_output_valid <= valid_pin && cic_last;
      if (cic_output_valid) begin
        halfband_odd <= !halfband_odd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mac_run  <= 1'b0;
      mac_step <= '0;
    end else if (shift_odd) begin
      mac_run  <= 1'b1;
      mac_step <= '0;
    end else if (mac_run) begin
      mac_step <= mac_step + 3'd1;
      if (mac_step == 3'd7) begin
        mac_run <= 1'b0;
      end
    end
  end

  // Step 0 loads the centre tap, steps 1 to 6 add the six pair products and
  // step 7 hands the sample on.
  assign accumulate_clear = mac_run && mac_step == 3'd0;
  assign accumulate_add   = mac_run && mac_step != 3'd0 && mac_step != 3'd7;
  assign sample_ready     = mac_run && mac_step == 3'd7;

  // Coefficient magnitudes beside the pre-added pair. Pairs 0, 2 and 4 have
  // negative coefficients and are subtracted.
  always_ff @(posedge clk) begin
    case (mac_step)
      3'd0:    coefficient <= 14'd14;
      3'd1:    coefficient <= 14'd122;
      3'd2:    coefficient <= 14'd434;
      3'd3:    coefficient <= 14'd1151;
      3'd4:    coefficient <= 14'd2826;
      default: coefficient <= 14'd10193;
    endcase
    subtract <= !mac_step[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_index <= '0;
    end else if (sample_ready) begin
      sample_index <= sample_index + 24'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic signed [15:0] decimated;
    logic signed [7:0]  scaled;

    cic_decimator u_cic (
      .clk          (clk),
      .reset        (reset),
      .sample_valid (valid_pin),
      .sample_last  (cic_last),
      .sample       (data_pin[16 * channel +: 16]),
      .decimated    (decimated)
    );

    halfband_decimator u_halfband (
      .clk                 (clk),
      .reset               (reset),
      .shift_even          (shift_even),
      .shift_odd           (shift_odd),
      .sample              (decimated),
      .tap_pair            (mac_step),
      .accumulate_clear    (accumulate_clear),
      .accumulate_add      (accumulate_add),
      .accumulate_subtract (subtract),
      .coefficient         (coefficient),
      .gain                (scale_gain),
      .scaled              (scaled)
    );

    assign samples[8 * channel +: 8] = scaled;
  end

  // --------------------------------------------------------------------------
  // Capture enable and gain from core_clk
  // --------------------------------------------------------------------------

  // Both are core_clk levels on a synchronous crossing, so a single register
  // takes each. The enable registers reset to 1 so that an enable which is
  // already high when the reset ends is not taken as a new edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_sample   <= 1'b1;
      enable_previous <= 1'b1;
      gain_sample     <= '0;
    end else begin
      enable_sample   <= capture_enable;
      enable_previous <= enable_sample;
      gain_sample     <= gain;
    end
  end

  assign enable_rise = enable_sample && !enable_previous;

  // --------------------------------------------------------------------------
  // Window gating
  // --------------------------------------------------------------------------

  // A rising enable opens a window whose first sample is the next one handed
  // on, which may be in the same cycle. Its gain is latched with the edge and
  // used until the window ends, while outside a window the live gain is used
  // so that a first sample in the cycle of the edge is scaled correctly. A
  // low enable or a reset of either domain ends the window at once.
  assign window_stop  = reset || core_reset || !enable_sample;
  assign window_open  = enable_rise;
  assign window_first = sample_ready && (window_pending || window_open) && !window_stop;
  assign scale_gain   = (window_pending || window_active) ? window_gain : gain_sample;
  assign word_load    = window_active && sample_ready && word_high && !window_stop;

  always_ff @(posedge clk) begin
    if (window_open) begin
      window_gain <= gain_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (window_stop) begin
      window_pending <= 1'b0;
      window_active  <= 1'b0;
    end else if (window_first) begin
      window_pending <= 1'b0;
      window_active  <= 1'b1;
    end else if (window_open) begin
      window_pending <= 1'b1;
    end else if (word_load && word_count == 9'd511) begin
      window_active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Packing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (window_first) begin
      half_word  <= samples;
      word_high  <= 1'b1;
      word_count <= '0;
    end else if (window_active && sample_ready) begin
      if (word_high) begin
        word_count <= word_count + 9'd1;
      end else begin
        half_word <= samples;
      end
      word_high <= !word_high;
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      pack_data <= {samples, half_word};
    end
  end

  // A dfe_clk reset leaves the toggle as it is, because a change would be
  // taken as a word by the core before it sees the reset. The core reset
  // clears it while the core side is held in reset too.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pack_toggle <= 1'b0;
    end else if (word_load) begin
      pack_toggle <= !pack_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_stamp <= '0;
    end else if (window_first) begin
      pack_stamp <= sample_index;
    end
  end

endmodule
