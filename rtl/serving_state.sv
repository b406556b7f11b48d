// ============================================================================
// serving_state.sv
// Serving-state snapshot, advance and restore
// ============================================================================

module serving_state (
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] state_in_data,
  input  logic        state_in_valid,
  output logic        state_in_ready,
  output logic [63:0] state_out_data,
  output logic        state_out_valid,
  input  logic        state_out_ready,
  input  logic        gap_start,
  input  logic        gap_end,
  input  logic [7:0]  state_words,
  input  logic [63:0] timing_advance,
  input  logic [23:0] phase_advance,
  output logic        busy
);

  logic [63:0] in_data_pin;
  logic        in_valid_pin;
  logic        ready_delayed;
  logic        take;

  logic        gap_begin;
  logic [7:0]  word_limit;
  logic [7:0]  clamped_words;
  logic [7:0]  word_count;
  logic [7:0]  words_committed;
  logic        snapshot_done;
  logic        gap_end_seen;

  logic [63:0] timing_word;
  logic [63:0] timing_addend;
  logic [16:0] timing_sum;
  logic        timing_carry;
  logic        timing_run;
  logic [1:0]  timing_step;
  logic [31:0] phase_sum;
  logic [31:0] phase_carry;
  logic [31:0] multiplicand;
  logic [31:0] addend;
  logic [30:0] majority;
  logic [7:0]  phase_high;
  logic        resolve;
  logic [23:0] multiplier;
  logic [4:0]  multiply_step;
  logic        multiply_run;
  logic        advance_done;

  logic        restore_start;
  logic        restore_active;
  logic        restore_finish;
  logic [7:0]  read_address;
  logic [7:0]  push_index;
  logic        issue;
  logic        read_issued;
  logic        read_returned;
  logic        read_valid;
  logic [63:0] read_data;
  logic        refuse;
  logic        accept;
  logic [63:0] restore_word;
  logic        buffer_ready;

  logic        ram_chip_enable;
  logic        ram_write_enable;
  logic [6:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  // --------------------------------------------------------------------------
  // Input pin registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    in_data_pin <= state_in_data;
  end

  // ready_delayed is the ready that applied at the edge where the pin
  // registers sampled, so together they show a transfer one cycle late.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_pin  <= 1'b0;
      ready_delayed <= 1'b0;
    end else begin
      in_valid_pin  <= state_in_valid;
      ready_delayed <= state_in_ready;
    end
  end

  assign take = in_valid_pin && ready_delayed;

  // --------------------------------------------------------------------------
  // Gap control
  // --------------------------------------------------------------------------

  assign gap_begin = gap_start && !busy;

  always_comb begin
    if (state_words < 8'd2) begin
      clamped_words = 8'd2;
    end else if (state_words > 8'd128) begin
      clamped_words = 8'd128;
    end else begin
      clamped_words = state_words;
    end
  end

  always_ff @(posedge clk) begin
    if (gap_begin) begin
      word_limit <= clamped_words;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy         <= 1'b0;
      gap_end_seen <= 1'b0;
    end else if (gap_begin) begin
      busy         <= 1'b1;
      gap_end_seen <= gap_end;
    end else if (restore_finish) begin
      busy         <= 1'b0;
      gap_end_seen <= 1'b0;
    end else if (busy && gap_end) begin
      gap_end_seen <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------

  // The pin registers show a transfer one cycle late, so ready is lowered as
  // soon as the words taken, the word seen at the pins and a possible word
  // at the next edge could reach the limit. No word beyond N is accepted.
  assign words_committed = word_count + {7'd0, take} + {7'd0, state_in_ready};
  assign snapshot_done   = word_count == word_limit;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_in_ready <= 1'b0;
    end else if (gap_begin) begin
      state_in_ready <= 1'b1;
    end else begin
      state_in_ready <= busy && words_committed < word_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_count <= '0;
    end else if (gap_begin) begin
      word_count <= '0;
    end else if (take) begin
      word_count <= word_count + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Timing advance
  // --------------------------------------------------------------------------

  // TIMING_ADV is loaded at gap start and word 0 is added to it in four
  // 16-bit steps with a registered carry. Both registers rotate right by 16
  // bits a step, so the adder always works on the low bits.
  assign timing_sum = {1'b0, timing_word[15:0]} + {1'b0, timing_addend[15:0]}
                    + {16'd0, timing_carry};

  always_ff @(posedge clk) begin
    if (gap_begin) begin
      timing_word <= timing_advance;
    end else if (timing_run) begin
      timing_word <= {timing_sum[15:0], timing_word[63:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (take && word_count == 8'd0) begin
      timing_addend <= in_data_pin;
      timing_carry  <= 1'b0;
    end else if (timing_run) begin
      timing_addend <= {16'd0, timing_addend[63:16]};
      timing_carry  <= timing_sum[16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      timing_run  <= 1'b0;
      timing_step <= '0;
    end else if (take && word_count == 8'd0) begin
      timing_run  <= 1'b1;
      timing_step <= '0;
    end else if (timing_run) begin
      timing_step <= timing_step + 2'd1;
      if (timing_step == 2'd3) begin
        timing_run <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase advance
  // --------------------------------------------------------------------------

  // Serial shift-and-add from the low bit of PHASE_ADV, starting from the
  // phase of word 1. The sum is kept in carry-save form, one full-adder level
  // a step. Step i (from 0) leaves no carry at or below bit i, so after the
  // 24th step only bits 31:24 of the two vectors need a final add, done in
  // one more cycle. The result is ready 25 cycles after word 1 is taken,
  // always after the timing word.
  assign addend     = multiplier[0] ? multiplicand : 32'd0;
  assign majority   = (phase_sum[30:0] & phase_carry[30:0])
                    | (phase_sum[30:0] & addend[30:0])
                    | (phase_carry[30:0] & addend[30:0]);
  assign phase_high = phase_sum[31:24] + phase_carry[31:24];

  always_ff @(posedge clk) begin
    if (gap_begin) begin
      multiplier <= phase_advance;
    end else if (multiply_run) begin
      multiplier <= multiplier >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && word_count == 8'd1) begin
      phase_sum    <= in_data_pin[31:0];
      phase_carry  <= '0;
      multiplicand <= in_data_pin[63:32];
    end else if (multiply_run) begin
      phase_sum    <= phase_sum ^ phase_carry ^ addend;
      phase_carry  <= {majority, 1'b0};
      multiplicand <= multiplicand << 1;
    end else if (resolve) begin
      phase_sum[31:24] <= phase_high;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || gap_begin) begin
      multiply_run  <= 1'b0;
      multiply_step <= '0;
      resolve       <= 1'b0;
      advance_done  <= 1'b0;
    end else begin
      if (take && word_count == 8'd1) begin
        multiply_run  <= 1'b1;
        multiply_step <= '0;
      end else if (multiply_run) begin
        multiply_step <= multiply_step + 5'd1;
        if (multiply_step == 5'd23) begin
          multiply_run <= 1'b0;
        end
      end
      resolve <= multiply_run && multiply_step == 5'd23;
      if (resolve) begin
        advance_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Restore
  // --------------------------------------------------------------------------

  // Words are read three cycles ahead of the output buffer. A word that the
  // buffer refuses is dropped together with the reads behind it, and reading
  // starts again from that word, so out_ready never reaches the read side.
  assign restore_start  = busy && !restore_active && snapshot_done && advance_done
                          && (gap_end_seen || gap_end);
  assign refuse         = read_valid && !buffer_ready;
  assign accept         = read_valid && buffer_ready;
  assign issue          = restore_start
                          || (restore_active && !refuse && read_address != word_limit);
  assign restore_finish = restore_active && push_index == word_limit
                          && !state_out_valid && buffer_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      restore_active <= 1'b0;
    end else if (restore_start) begin
      restore_active <= 1'b1;
    end else if (restore_finish) begin
      restore_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued   <= 1'b0;
      read_returned <= 1'b0;
      read_valid    <= 1'b0;
    end else if (refuse) begin
      read_issued   <= 1'b0;
      read_returned <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      read_issued   <= issue;
      read_returned <= read_issued;
      read_valid    <= read_returned;
    end
  end

  always_ff @(posedge clk) begin
    if (gap_begin) begin
      read_address <= '0;
    end else if (refuse) begin
      read_address <= push_index;
    end else if (issue) begin
      read_address <= read_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (gap_begin) begin
      push_index <= '0;
    end else if (accept) begin
      push_index <= push_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_returned) begin
      read_data <= ram_read_data;
    end
  end

  // Words 0 and 1 come from the advance registers, word 1 with its frequency
  // half from the macro.
  assign restore_word = (push_index == 8'd0) ? timing_word
                      : (push_index == 8'd1) ? {read_data[63:32], phase_sum}
                      : read_data;

  skid_buffer #(
    .WIDTH (64)
  ) u_output_buffer (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (read_valid),
    .in_ready  (buffer_ready),
    .in_data   (restore_word),
    .out_valid (state_out_valid),
    .out_ready (state_out_ready),
    .out_data  (state_out_data)
  );

  // --------------------------------------------------------------------------
  // State macro
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_chip_enable  <= 1'b0;
      ram_write_enable <= 1'b0;
    end else begin
      ram_chip_enable  <= take || issue;
      ram_write_enable <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ram_address    <= word_count[6:0];
      ram_write_data <= in_data_pin;
    end else if (issue) begin
      ram_address <= read_address[6:0];
    end
  end

  sram_128x64 u_state_ram (
    .clk          (clk),
    .chip_enable  (ram_chip_enable),
    .write_enable (ram_write_enable),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

endmodule
