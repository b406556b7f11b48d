// ============================================================================
// ernak_mgs_tb_pkg.sv
// Search and serving-state model for the testbench
// ============================================================================

package ernak_mgs_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int WINDOW_WORDS = 512;
  localparam int HYPOTHESES   = 256;
  localparam int PSS_LENGTH   = 256;
  localparam int PSS_COUNT    = 3;
  localparam int BINS         = 4;
  localparam int BIN_MAX      = 65535;
  localparam int STORES       = 2;

  typedef logic [63:0] window_t [WINDOW_WORDS];

  typedef struct packed {
    logic        valid;
    logic [15:0] value;
    logic [1:0]  pss;
    logic [7:0]  timing;
    logic [1:0]  doppler;
  } peak_t;

  // --------------------------------------------------------------------------
  // Constant tables
  // --------------------------------------------------------------------------

  int cosine_table [256];
  int sine_table   [256];
  int sign_i       [PSS_COUNT][PSS_LENGTH];
  int sign_q       [PSS_COUNT][PSS_LENGTH];

  function automatic int round_half_away(real value);
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic void build_tables();
    real pi = 3.14159265358979323846;
    int  sequence_bits [127];
    int  symbol;
    real angle;
    real real_part;
    real imag_part;

    for (int i = 0; i < 256; i++) begin
      angle = 2.0 * pi * real'(i) / 256.0;
      cosine_table[i] = round_half_away(127.0 * $cos(angle));
      sine_table[i]   = round_half_away(127.0 * $sin(angle));
    end

    // m-sequence x(i + 7) = x(i + 4) + x(i), seeded 0 1 1 0 1 1 1
    sequence_bits[0] = 0;
    sequence_bits[1] = 1;
    sequence_bits[2] = 1;
    sequence_bits[3] = 0;
    sequence_bits[4] = 1;
    sequence_bits[5] = 1;
    sequence_bits[6] = 1;
    for (int i = 7; i < 127; i++) begin
      sequence_bits[i] = (sequence_bits[i - 3] + sequence_bits[i - 7]) % 2;
    end

    for (int identity = 0; identity < PSS_COUNT; identity++) begin
      for (int t = 0; t < PSS_LENGTH; t++) begin
        real_part = 0.0;
        imag_part = 0.0;
        for (int m = 0; m < 127; m++) begin
          symbol = 1 - 2 * sequence_bits[(m + 43 * identity) % 127];
          angle = 2.0 * pi * real'((m - 64) * t) / 256.0;
          real_part += real'(symbol) * $cos(angle);
          imag_part += real'(symbol) * $sin(angle);
        end
        sign_i[identity][t] = (real_part >= -1.0e-6) ? 1 : -1;
        sign_q[identity][t] = (imag_part >= -1.0e-6) ? 1 : -1;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Energy stores and peak list
  // --------------------------------------------------------------------------

  logic [63:0] store       [STORES][PSS_COUNT][HYPOTHESES];
  bit          store_known [STORES][PSS_COUNT][HYPOTHESES];
  peak_t       peaks       [4];
  int          peak_count;

  function automatic void forget_store(int index);
    for (int pss = 0; pss < PSS_COUNT; pss++) begin
      for (int tau = 0; tau < HYPOTHESES; tau++) begin
        store[index][pss][tau]       = '0;
        store_known[index][pss][tau] = 1'b0;
      end
    end
  endfunction

  function automatic void clear_peaks();
    peak_count = 0;
    for (int i = 0; i < 4; i++) begin
      peaks[i] = '0;
    end
  endfunction

  // Equal values keep their order of arrival.
  function automatic void offer_peak(int value, int pss, int tau, int doppler);
    int position;
    peak_t entry;

    if (peak_count == 4 && value <= int'(peaks[3].value)) begin
      return;
    end
    entry.valid   = 1'b1;
    entry.value   = 16'(value);
    entry.pss     = 2'(pss);
    entry.timing  = 8'(tau);
    entry.doppler = 2'(doppler);
    position = peak_count;
    while (position > 0 && int'(peaks[position - 1].value) < value) begin
      position--;
    end
    for (int i = 3; i > position; i--) begin
      peaks[i] = peaks[i - 1];
    end
    peaks[position] = entry;
    if (peak_count < 4) begin
      peak_count++;
    end
  endfunction

  function automatic logic [31:0] peak_register(peak_t entry);
    if (!entry.valid) begin
      return 32'h0;
    end
    return {1'b1, 3'b000, entry.doppler, entry.pss, entry.timing, entry.value};
  endfunction

  // --------------------------------------------------------------------------
  // Window search
  // --------------------------------------------------------------------------

  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int passes(int lanes);
    return (HYPOTHESES + lanes - 1) / lanes;
  endfunction

  function automatic void search_window(input window_t words, input int lanes,
                                        input logic [31:0] doppler_base,
                                        input logic [31:0] doppler_step,
                                        input int shift, input bit fresh,
                                        input int index, input int floor = 0);
    int          pair   [4][WINDOW_WORDS];
    int          sum_p  [2][WINDOW_WORDS];
    int          sum_q  [2][WINDOW_WORDS];
    longint      energy [PSS_COUNT][HYPOTHESES];
    logic [31:0] increment;
    logic [31:0] phase;
    int          first;
    int          active;
    int          stop;
    int          table_index;
    int          rotated_i;
    int          rotated_q;
    int          real_sum;
    int          imag_sum;
    int          p;
    int          q;
    int          tau;
    int          e;
    int          value;
    logic [63:0] word;

    clear_peaks();

    // Pair sum per channel: a0 I, a0 Q, a1 I, a1 Q
    for (int k = 0; k < WINDOW_WORDS; k++) begin
      for (int channel = 0; channel < 4; channel++) begin
        pair[channel][k] = int'($signed(words[k][8 * channel +: 8]))
                         + int'($signed(words[k][32 + 8 * channel +: 8]));
      end
    end

    for (int pass = 0; pass < passes(lanes); pass++) begin
      first  = pass * lanes;
      active = (HYPOTHESES - first < lanes) ? HYPOTHESES - first : lanes;
      stop   = (first + lanes + PSS_LENGTH - 1 < WINDOW_WORDS) ? first + lanes + PSS_LENGTH - 1
                                                               : WINDOW_WORDS;

      for (int doppler = 0; doppler < BINS; doppler++) begin
        increment = doppler_base + 32'(doppler) * doppler_step;

        // Derotation, phase zero at the first sample of the slot
        for (int k = first; k < stop; k++) begin
          phase = increment * 32'(k - first);
          table_index = int'(phase[31:24]);
          for (int antenna = 0; antenna < 2; antenna++) begin
            rotated_i = clamp((pair[2 * antenna][k] * cosine_table[table_index]
                             + pair[2 * antenna + 1][k] * sine_table[table_index] + 128) >>> 8,
                              -63, 63);
            rotated_q = clamp((pair[2 * antenna + 1][k] * cosine_table[table_index]
                             - pair[2 * antenna][k] * sine_table[table_index] + 128) >>> 8,
                              -63, 63);
            sum_p[antenna][k] = rotated_i + rotated_q;
            sum_q[antenna][k] = rotated_i - rotated_q;
          end
        end

        // Lanes
        for (int lane = 0; lane < active; lane++) begin
          tau = first + lane;
          for (int pss = 0; pss < PSS_COUNT; pss++) begin
            energy[pss][tau] = 0;
            for (int antenna = 0; antenna < 2; antenna++) begin
              real_sum = 0;
              imag_sum = 0;
              for (int t = 0; t < PSS_LENGTH; t++) begin
                p = sum_p[antenna][tau + t];
                q = sum_q[antenna][tau + t];
                if (sign_i[pss][t] == sign_q[pss][t]) begin
                  real_sum += sign_i[pss][t] * p;
                  imag_sum -= sign_i[pss][t] * q;
                end else begin
                  real_sum += sign_i[pss][t] * q;
                  imag_sum += sign_i[pss][t] * p;
                end
              end
              energy[pss][tau] += longint'(real_sum) * longint'(real_sum)
                                + longint'(imag_sum) * longint'(imag_sum);
            end
          end
        end

        // Energy writes in the order tau, then PSS
        for (int lane = 0; lane < active; lane++) begin
          tau = first + lane;
          for (int pss = 0; pss < PSS_COUNT; pss++) begin
            e = int'((energy[pss][tau] >> shift) < 64'(BIN_MAX) ? (energy[pss][tau] >> shift)
                                                                 : 64'(BIN_MAX));
            word = store[index][pss][tau];
            if (fresh && doppler == 0) begin
              value = e;
              word  = 64'(e);
              store_known[index][pss][tau] = 1'b1;
            end else begin
              value = int'(word[16 * doppler +: 16]) + e;
              if (value > BIN_MAX) begin
                value = BIN_MAX;
              end
              word[16 * doppler +: 16] = 16'(value);
            end
            store[index][pss][tau] = word;
            if (value >= floor) begin
              offer_peak(value, pss, tau, doppler);
            end
          end
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Serving state
  // --------------------------------------------------------------------------

  function automatic int state_word_count(logic [31:0] register);
    int count = int'(register[7:0]);
    return clamp(count, 2, 128);
  endfunction

  function automatic logic [63:0] advance_word(int index, logic [63:0] word,
                                               logic [63:0] timing_advance,
                                               logic [23:0] phase_advance);
    logic [31:0] phase;

    if (index == 0) begin
      return word + timing_advance;
    end
    if (index == 1) begin
      phase = word[31:0] + word[63:32] * {8'h00, phase_advance};
      return {word[63:32], phase};
    end
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Lane clock gates
  // --------------------------------------------------------------------------

  localparam int GROUP_LANES = 4;

  // The correlator is busy from the cycle after a search start to the cycle
  // of the window's last result. stream_done comes one cycle after that
  // result, so the busy flag below is one cycle late and done masks it.
  function automatic bit lane_gates_open(bit core_reset, bit busy, bit done);
    return core_reset || (busy && !done);
  endfunction

  function automatic bit busy_after_edge(bit busy, bit core_reset, bit start, bit abort, bit done);
    if (core_reset || abort) begin
      return 1'b0;
    end
    if (start) begin
      return 1'b1;
    end
    if (done) begin
      return 1'b0;
    end
    return busy;
  endfunction

endpackage
