// ============================================================================
// correlator.sv
// PSS timing, identity and Doppler correlator
// ============================================================================

module correlator #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic        abort,
  input  logic [1:0]  window,
  input  logic [31:0] doppler_base,
  input  logic [31:0] doppler_step,
  output logic        busy,
  output logic        read_enable,
  output logic [1:0]  read_window,
  output logic [8:0]  read_address,
  // read_valid is not needed, because the read latency is fixed and the
  // pipeline runs from its own request flags.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        read_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] read_data,
  output logic        result_valid,
  output logic [15:0] result_re,
  output logic [15:0] result_im,
  output logic [7:0]  result_timing,
  output logic [1:0]  result_pss,
  output logic        result_antenna,
  output logic [1:0]  result_doppler,
  output logic        stream_done
);

  localparam int SLOT_CYCLES = LANES + 256;
  localparam int GROUPS      = (LANES + 3) / 4;
  localparam int LANE_BITS   = $clog2(LANES);

  // Sample h0 + LANES - 1 reaches the top lane LANES + 8 cycles after slot
  // cycle 0 (request register, three cycles of store latency, five pipeline
  // registers and LANES - 1 earlier samples). Term 0 must reach the lane
  // registers in that cycle, three registers after the sign counter starts.
  localparam int SIGN_START = LANES + 5;

  // --------------------------------------------------------------------------
  // Search control
  // --------------------------------------------------------------------------

  // start also clears whatever a running search still has in flight.
  logic flush;
  logic launch;

  assign flush  = start | abort;
  assign launch = start & ~abort;

  logic       final_result;
  logic [1:0] window_latched;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (final_result) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_latched <= '0;
    end else if (launch) begin
      window_latched <= window;
    end
  end

  // --------------------------------------------------------------------------
  // Slot sequence
  // --------------------------------------------------------------------------

  logic       reading;
  logic [8:0] slot_cycle;
  logic [1:0] slot_doppler;
  logic [7:0] pass_base;
  logic [8:0] pass_end;
  logic       slot_end;
  logic       last_pass;

  assign pass_end  = 9'(pass_base) + 9'(LANES);
  assign last_pass = pass_end[8];
  assign slot_end  = slot_cycle == 9'(SLOT_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
    end else if (flush) begin
      reading <= launch;
    end else if (slot_end && slot_doppler == 2'd3 && last_pass) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      slot_cycle   <= '0;
      slot_doppler <= '0;
      pass_base    <= '0;
    end else if (reading) begin
      if (slot_end) begin
        slot_cycle   <= '0;
        slot_doppler <= slot_doppler + 2'd1;
        if (slot_doppler == 2'd3) begin
          pass_base <= pass_end[7:0];
        end
      end else begin
        slot_cycle <= slot_cycle + 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Store reads
  // --------------------------------------------------------------------------

  // The last slot cycle is the shadow copy and reads nothing. In the last pass
  // the stream stops at word 511, since only masked lanes need later samples.
  logic [9:0] address_next;
  logic       slot_first;
  logic       pass_first;

  assign address_next = 10'(pass_base) + 10'(slot_cycle);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      read_enable <= 1'b0;
      slot_first  <= 1'b0;
      pass_first  <= 1'b0;
    end else begin
      read_enable <= reading && !slot_end && !address_next[9];
      slot_first  <= reading && slot_cycle == '0;
      pass_first  <= reading && slot_cycle == '0 && slot_doppler == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_address <= '0;
    end else if (reading) begin
      read_address <= address_next[8:0];
    end
  end

  assign read_window = window_latched;

  // --------------------------------------------------------------------------
  // Derotation
  // --------------------------------------------------------------------------

  logic [31:0] rotated_sample;

  nco_derotator u_nco_derotator (
    .clk          (clk),
    .reset        (reset),
    .slot_first   (slot_first),
    .pass_first   (pass_first),
    .doppler_base (doppler_base),
    .doppler_step (doppler_step),
    .read_data    (read_data),
    .sample       (rotated_sample)
  );

  // --------------------------------------------------------------------------
  // PSS terms
  // --------------------------------------------------------------------------

  logic       correlating;
  logic [7:0] term_index;
  logic       term_last;
  logic       term_start;
  logic [7:0] lane_base;
  logic [1:0] lane_doppler;
  logic       lane_final;

  assign term_start = reading && slot_cycle == 9'(SIGN_START);
  assign term_last  = term_index == 8'd255;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      correlating <= 1'b0;
    end else if (term_start) begin
      correlating <= 1'b1;
    end else if (term_last) begin
      correlating <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (term_start) begin
      term_index   <= '0;
      lane_base    <= pass_base;
      lane_doppler <= slot_doppler;
      lane_final   <= last_pass && slot_doppler == 2'd3;
    end else if (correlating) begin
      term_index <= term_index + 8'd1;
    end
  end

  logic [2:0] real_negative;
  logic [2:0] imaginary_negative;
  logic [2:0] term_select;
  logic [2:0] real_negate;
  logic [2:0] imaginary_negate;

  pss_sign_table u_pss_sign_table (
    .index              (term_index),
    .real_negative      (real_negative),
    .imaginary_negative (imaginary_negative)
  );

  // Equal signs take p into the real sum and q into the imaginary sum, and
  // unequal signs swap them. The imaginary sum is negated when sQ is +1.
  always_ff @(posedge clk) begin
    term_select      <= ~(real_negative ^ imaginary_negative);
    real_negate      <= real_negative;
    imaginary_negate <= ~imaginary_negative;
  end

  logic term_first;
  logic copy_wait;
  logic copy;
  logic stream_start;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      term_first   <= 1'b0;
      copy_wait    <= 1'b0;
      copy         <= 1'b0;
      stream_start <= 1'b0;
    end else begin
      term_first   <= correlating && term_index == '0;
      copy_wait    <= correlating && term_last;
      copy         <= copy_wait;
      stream_start <= copy;
    end
  end

  // --------------------------------------------------------------------------
  // Lane groups
  // --------------------------------------------------------------------------

  logic [31:0] group_sample [GROUPS];
  logic [31:0] group_shadow [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int COUNT = (g == GROUPS - 1) ? LANES - 4 * g : 4;

    logic [31:0] sample_above;
    logic [31:0] shadow_above;

    if (g == GROUPS - 1) begin : g_top
      assign sample_above = rotated_sample;
      assign shadow_above = '0;
    end else begin : g_inner
      assign sample_above = group_sample[g+1];
      assign shadow_above = group_shadow[g+1];
    end

    correlator_group #(
      .LANE_COUNT (COUNT)
    ) u_group (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .running          (busy),
      .first            (term_first),
      .copy             (copy),
      .term_select      (term_select),
      .real_negate      (real_negate),
      .imaginary_negate (imaginary_negate),
      .sample_in        (sample_above),
      .sample_out       (group_sample[g]),
      .shadow_in        (shadow_above),
      .shadow_out       (group_shadow[g])
    );
  end

  assign result_re = group_shadow[0][31:16];
  assign result_im = group_shadow[0][15:0];

  // --------------------------------------------------------------------------
  // Result stream
  // --------------------------------------------------------------------------

  // The stream ends at the top lane, or at hypothesis 255 in a last pass
  // whose upper lanes are masked.
  logic [LANE_BITS-1:0] stream_lane;
  logic                 stream_final;
  logic                 stream_last;

  assign stream_last  = result_antenna && result_pss == 2'd2
                        && (stream_lane == LANE_BITS'(LANES - 1) || result_timing == 8'd255);
  assign final_result = result_valid && stream_last && stream_final;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      result_valid <= 1'b0;
      stream_done  <= 1'b0;
    end else begin
      stream_done <= final_result;
      if (stream_start) begin
        result_valid <= 1'b1;
      end else if (stream_last) begin
        result_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_lane    <= '0;
      stream_final   <= 1'b0;
      result_timing  <= '0;
      result_pss     <= '0;
      result_antenna <= 1'b0;
      result_doppler <= '0;
    end else if (stream_start) begin
      stream_lane    <= '0;
      stream_final   <= lane_final;
      result_timing  <= lane_base;
      result_pss     <= '0;
      result_antenna <= 1'b0;
      result_doppler <= lane_doppler;
    end else if (result_valid) begin
      result_antenna <= ~result_antenna;
      if (result_antenna) begin
        if (result_pss == 2'd2) begin
          result_pss    <= '0;
          stream_lane   <= stream_lane + 1'b1;
          result_timing <= result_timing + 8'd1;
        end else begin
          result_pss <= result_pss + 2'd1;
        end
      end
    end
  end

endmodule
