// ============================================================================
// energy_combiner.sv
// Energy accumulation per PSS, timing and Doppler bin
// ============================================================================

module energy_combiner (
  input  logic         clk,
  input  logic         reset,

  input  logic         window_start,
  input  logic         fresh,
  input  logic [4:0]   energy_shift,
  input  logic [15:0]  peak_floor,
  input  logic         abort,
  input  logic         search_active,

  input  logic         result_valid,
  input  logic [15:0]  result_re,
  input  logic [15:0]  result_im,
  input  logic [7:0]   result_timing,
  input  logic [1:0]   result_pss,
  input  logic         result_antenna,
  input  logic [1:0]   result_doppler,
  input  logic         stream_done,

  output logic         window_done,
  output logic         busy,
  output logic [127:0] peak_list,

  input  logic         read_request,
  input  logic [9:0]   read_address,
  output logic         read_reply,
  output logic [63:0]  read_data,
  output logic [9:0]   read_reply_address
);

  // --------------------------------------------------------------------------
  // Window settings
  // --------------------------------------------------------------------------

  logic       fresh_window;
  logic [4:0] shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh_window <= 1'b0;
      shift        <= 5'd0;
    end else if (window_start) begin
      fresh_window <= fresh;
      shift        <= energy_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Squarers
  // --------------------------------------------------------------------------

  logic [30:0] re_square_sum;
  logic [30:0] re_square_carry;
  logic [30:0] im_square_sum;
  logic [30:0] im_square_carry;

  squarer u_square_re (
    .clk          (clk),
    .value        (result_re),
    .square_sum   (re_square_sum),
    .square_carry (re_square_carry)
  );

  squarer u_square_im (
    .clk          (clk),
    .value        (result_im),
    .square_sum   (im_square_sum),
    .square_carry (im_square_carry)
  );

  // Tags beside the two squarer stages
  logic       input_valid;
  logic [7:0] input_timing;
  logic [1:0] input_pss;
  logic       input_antenna;
  logic [1:0] input_doppler;
  logic       product_valid;
  logic [1:0] product_pss;
  logic       product_antenna;
  logic [1:0] product_doppler;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      input_valid   <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      input_valid   <= result_valid;
      product_valid <= input_valid;
    end

    input_timing    <= result_timing;
    input_pss       <= result_pss;
    input_antenna   <= result_antenna;
    input_doppler   <= result_doppler;
    product_pss     <= input_pss;
    product_antenna <= input_antenna;
    product_doppler <= input_doppler;
  end

  // --------------------------------------------------------------------------
  // Power of one antenna
  // --------------------------------------------------------------------------

  // Each square is at most 2^30, so the power fits 32 bits.
  logic [31:0] power_first_sum;
  logic [31:0] power_first_carry;
  logic [31:0] power_second_sum;
  logic [31:0] power_second_carry;
  logic        power_valid;
  logic [31:0] power;
  logic [1:0]  power_pss;
  logic        power_antenna;
  logic [1:0]  power_doppler;

  always_comb begin
    power_first_sum    = {1'b0, re_square_sum ^ re_square_carry ^ im_square_sum};
    power_first_carry  = {(re_square_sum & re_square_carry)
                        | (re_square_sum & im_square_sum)
                        | (re_square_carry & im_square_sum), 1'b0};
    power_second_sum   = power_first_sum ^ power_first_carry ^ {1'b0, im_square_carry};
    power_second_carry = {(power_first_sum[30:0] & power_first_carry[30:0])
                        | (power_first_sum[30:0] & im_square_carry)
                        | (power_first_carry[30:0] & im_square_carry), 1'b0};
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= product_valid;
    end

    power         <= power_second_sum + power_second_carry;
    power_pss     <= product_pss;
    power_antenna <= product_antenna;
    power_doppler <= product_doppler;
  end

  // --------------------------------------------------------------------------
  // Antenna sum
  // --------------------------------------------------------------------------

  // Antenna 1 follows antenna 0 of the same lane and PSS in the next cycle,
  // so the sum register holds antenna 0 while antenna 1 is added to it.
  // Four squares of 16-bit values reach 2^32, hence 33 bits.
  logic        sum_valid;
  logic [32:0] sum;
  logic [1:0]  sum_pss;
  logic [1:0]  sum_doppler;
  logic [32:0] sum_base;

  assign sum_base = power_antenna ? sum : 33'd0;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= power_valid && power_antenna;
    end

    if (power_valid) begin
      sum <= sum_base + {1'b0, power};
    end

    sum_pss     <= power_pss;
    sum_doppler <= power_doppler;
  end

  // --------------------------------------------------------------------------
  // Shift and saturation
  // --------------------------------------------------------------------------

  logic        energy_valid;
  logic [15:0] energy;
  logic [1:0]  energy_pss;
  logic [1:0]  energy_doppler;
  logic        energy_fresh;
  logic [2:0]  energy_macro;
  logic [3:0]  energy_bin;
  logic [15:0] old_bin;
  logic [32:0] shifted;
  logic        sum_fresh;
  logic [63:0] word [3];
  logic [15:0] word_bin;

  assign shifted = sum >> shift;

  // Doppler bin 0 of a fresh window writes without reading, so the old
  // contents never enter the sum.
  assign sum_fresh = fresh_window && sum_doppler == 2'd0;

  // Old bin of the word read for this energy
  always_comb begin
    word_bin = 16'd0;
    for (int pss = 0; pss < 3; pss++) begin
      if (sum_pss == 2'(pss)) begin
        word_bin = word[pss][16 * sum_doppler +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      energy_valid <= 1'b0;
      energy_macro <= 3'd0;
    end else begin
      energy_valid <= sum_valid;
      for (int pss = 0; pss < 3; pss++) begin
        energy_macro[pss] <= sum_valid && sum_pss == 2'(pss);
      end
    end

    energy         <= |shifted[32:16] ? 16'hFFFF : shifted[15:0];
    energy_pss     <= sum_pss;
    energy_doppler <= sum_doppler;
    energy_fresh   <= sum_fresh;
    old_bin        <= sum_fresh ? 16'd0 : word_bin;

    for (int bin = 0; bin < 4; bin++) begin
      energy_bin[bin] <= sum_doppler == 2'(bin);
    end
  end

  // --------------------------------------------------------------------------
  // Energy macros
  // --------------------------------------------------------------------------

  logic        serve;
  logic [9:0]  pending_address;
  logic [2:0]  pss_issue;
  logic [2:0]  pss_serve;
  logic [2:0]  macro_enable;
  logic [2:0]  macro_write;
  logic [7:0]  macro_address [3];
  logic [63:0] macro_read_data [3];
  logic [2:0]  read_back;
  logic [16:0] bin_total;
  logic [15:0] new_bin;
  logic [7:0]  update_timing;

  assign bin_total = {1'b0, old_bin} + {1'b0, energy};
  assign new_bin   = bin_total[16] ? 16'hFFFF : bin_total[15:0];

  always_comb begin
    update_timing = 8'd0;
    for (int pss = 0; pss < 3; pss++) begin
      if (energy_macro[pss]) begin
        update_timing = macro_address[pss];
      end
    end
  end

  // Each PSS macro is read when antenna 1 enters the squarers and written
  // four cycles later. Words of one PSS arrive at least six cycles apart,
  // so a read never meets a write still in flight.
  for (genvar pss = 0; pss < 3; pss++) begin : g_macro
    assign pss_issue[pss] = input_valid && input_antenna && input_pss == pss;
    assign pss_serve[pss] = serve && pending_address[9:8] == pss;

    always_ff @(posedge clk) begin
      if (reset || abort) begin
        macro_enable[pss] <= 1'b0;
        macro_write[pss]  <= 1'b0;
      end else begin
        macro_enable[pss] <= (pss_issue[pss] && !(fresh_window && input_doppler == 2'd0))
                          || energy_macro[pss]
                          || pss_serve[pss];
        macro_write[pss]  <= energy_macro[pss];
      end

      // An energy read in flight survives an abort.
      if (reset) begin
        read_back[pss] <= 1'b0;
      end else begin
        read_back[pss] <= macro_enable[pss] && !macro_write[pss];
      end

      if (pss_issue[pss]) begin
        macro_address[pss] <= input_timing;
      end else if (pss_serve[pss]) begin
        macro_address[pss] <= pending_address[7:0];
      end

      // The read word is updated in place and written back from here.
      if (read_back[pss]) begin
        word[pss] <= macro_read_data[pss];
      end

      if (energy_macro[pss]) begin
        for (int bin = 0; bin < 4; bin++) begin
          if (energy_bin[bin]) begin
            word[pss][16 * bin +: 16] <= new_bin;
          end else if (energy_fresh) begin
            word[pss][16 * bin +: 16] <= 16'd0;
          end
        end
      end
    end
  end

  sram_256x64 u_energy0 (
    .clk          (clk),
    .chip_enable  (macro_enable[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address[0]),
    .write_data   (word[0]),
    .read_data    (macro_read_data[0])
  );

  sram_256x64 u_energy1 (
    .clk          (clk),
    .chip_enable  (macro_enable[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address[1]),
    .write_data   (word[1]),
    .read_data    (macro_read_data[1])
  );

  sram_256x64 u_energy2 (
    .clk          (clk),
    .chip_enable  (macro_enable[2]),
    .write_enable (macro_write[2]),
    .address      (macro_address[2]),
    .write_data   (word[2]),
    .read_data    (macro_read_data[2])
  );

  // --------------------------------------------------------------------------
  // Peak list
  // --------------------------------------------------------------------------

  logic        candidate_valid;
  logic [15:0] candidate_energy;
  logic [7:0]  candidate_timing;
  logic [1:0]  candidate_pss;
  logic [1:0]  candidate_doppler;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= energy_valid;
    end

    candidate_energy  <= new_bin;
    candidate_timing  <= update_timing;
    candidate_pss     <= energy_pss;
    candidate_doppler <= energy_doppler;
  end

  peak_list u_peak_list (
    .clk               (clk),
    .reset             (reset),
    .clear             (window_start),
    .floor             (peak_floor),
    .candidate_valid   (candidate_valid),
    .candidate_energy  (candidate_energy),
    .candidate_timing  (candidate_timing),
    .candidate_pss     (candidate_pss),
    .candidate_doppler (candidate_doppler),
    .peaks             (peak_list)
  );

  // --------------------------------------------------------------------------
  // Window completion
  // --------------------------------------------------------------------------

  logic stream_ended;
  logic draining;
  logic finish;

  // Only the last write and its peak-list update may still be pending, and
  // both complete at this edge.
  assign draining = result_valid
                 || input_valid
                 || product_valid
                 || power_valid
                 || sum_valid
                 || energy_valid;

  assign finish = (stream_ended || stream_done) && !draining;

  assign busy = draining || candidate_valid;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      stream_ended <= 1'b0;
      window_done  <= 1'b0;
    end else begin
      window_done <= finish;

      if (finish) begin
        stream_ended <= 1'b0;
      end else if (stream_done) begin
        stream_ended <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Energy read port
  // --------------------------------------------------------------------------

  logic pending;
  logic reply_stage1;
  logic reply_stage2;

  // A read waits for an idle store. A newer request replaces a pending one
  // and cancels a reply still in flight, so the address register always
  // names the word being answered.
  assign serve = pending
              && !search_active
              && !window_start
              && !abort
              && !busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending         <= 1'b0;
      pending_address <= 10'd0;
      reply_stage1    <= 1'b0;
      reply_stage2    <= 1'b0;
      read_reply      <= 1'b0;
    end else begin
      if (read_request) begin
        pending         <= 1'b1;
        pending_address <= read_address;
      end else if (serve) begin
        pending <= 1'b0;
      end

      reply_stage1 <= serve && !read_request;
      reply_stage2 <= reply_stage1 && !read_request;
      read_reply   <= reply_stage2 && !read_request;
    end
  end

  assign read_reply_address = pending_address;

  // PSS 3 has no macro and reads as zeros.
  always_comb begin
    read_data = 64'd0;
    for (int pss = 0; pss < 3; pss++) begin
      if (read_reply_address[9:8] == 2'(pss)) begin
        read_data = word[pss];
      end
    end
  end

endmodule
