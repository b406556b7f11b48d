// ============================================================================
// capture_store.sv
// Capture store with its eight window macros
// ============================================================================

module capture_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [63:0] pack_data,
  input  logic        pack_toggle,
  input  logic [23:0] pack_stamp,

  input  logic        capture_active,
  input  logic [1:0]  capture_window,
  output logic        word_written,
  output logic        window_full,
  output logic [23:0] window_stamp,

  input  logic        read_enable,
  input  logic [1:0]  read_window,
  input  logic [8:0]  read_address,
  output logic        read_valid,
  output logic [63:0] read_data
);

  // --------------------------------------------------------------------------
  // Crossing from dfe_clk
  // --------------------------------------------------------------------------

  logic [63:0] crossing_data;
  logic        crossing_toggle;
  logic [23:0] crossing_stamp;
  logic        toggle_last;

  // The front-end registers change only on an edge that core_clk shares and
  // then hold for 32 dfe_clk cycles, so they are captured directly and timed
  // as a synchronous path of one core_clk period.
  always_ff @(posedge clk) begin
    crossing_data   <= pack_data;
    crossing_toggle <= pack_toggle;
    crossing_stamp  <= pack_stamp;
    toggle_last     <= crossing_toggle;
  end

  // --------------------------------------------------------------------------
  // Write sequencing
  // --------------------------------------------------------------------------

  logic       active_last;
  logic       window_open;
  logic [1:0] write_window;
  logic [8:0] write_count;
  logic       capture_rise;
  logic       new_word;
  logic       write_now;
  logic [8:0] word_index;
  logic [1:0] target_window;
  logic       last_word;

  assign capture_rise  = capture_active && !active_last;
  assign new_word      = crossing_toggle != toggle_last;
  assign write_now     = new_word && capture_active && (capture_rise || window_open);
  assign word_index    = capture_rise ? 9'd0 : write_count;
  assign target_window = capture_rise ? capture_window : write_window;
  assign last_word     = word_index == 9'd511;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_last  <= 1'b0;
      window_open  <= 1'b0;
      write_window <= 2'd0;
      write_count  <= 9'd0;
      word_written <= 1'b0;
      window_full  <= 1'b0;
      window_stamp <= 24'd0;
    end else begin
      active_last  <= capture_active;
      word_written <= write_now;
      window_full  <= write_now && last_word;

      if (capture_rise) begin
        window_open  <= 1'b1;
        write_window <= capture_window;
        write_count  <= 9'd0;
      end

      // A full window takes no further word, so a late toggle cannot wrap
      // the address back onto word 0.
      if (write_now) begin
        write_count <= word_index + 9'd1;
        if (last_word) begin
          window_open <= 1'b0;
        end
      end

      if (write_now && word_index == 9'd0) begin
        window_stamp <= crossing_stamp;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro pairs
  // --------------------------------------------------------------------------

  logic [3:0]  write_hit;
  logic [3:0]  read_hit;
  logic [3:0]  pair_enable;
  logic [3:0]  pair_clock;
  logic [7:0]  chip_enable;
  logic [3:0]  write_enable;
  logic [7:0]  pair_address [4];
  logic [63:0] bank_read_data [8];

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [1:0] bank_enable;
    logic       bank_write;
    logic [7:0] bank_address;

    assign write_hit[pair] = write_now && target_window == pair;
    assign read_hit[pair]  = read_enable && read_window == pair;

    // The gate stays open for the cycle after an access so that the chip
    // enable registers see the edge that clears them.
    assign pair_enable[pair] = reset
                            || write_hit[pair]
                            || read_hit[pair]
                            || chip_enable[2 * pair]
                            || chip_enable[2 * pair + 1];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_enable[pair]),
      .test_enable (scan_en),
      .gated_clk   (pair_clock[pair])
    );

    always_ff @(posedge pair_clock[pair]) begin
      if (reset) begin
        bank_enable <= 2'b00;
        bank_write  <= 1'b0;
      end else begin
        bank_enable[0] <= (write_hit[pair] && !word_index[8])
                       || (read_hit[pair] && !read_address[8]);
        bank_enable[1] <= (write_hit[pair] && word_index[8])
                       || (read_hit[pair] && read_address[8]);
        bank_write     <= write_hit[pair];
      end

      bank_address <= write_hit[pair] ? word_index[7:0] : read_address[7:0];
    end

    assign chip_enable[2 * pair]     = bank_enable[0];
    assign chip_enable[2 * pair + 1] = bank_enable[1];
    assign write_enable[pair]        = bank_write;
    assign pair_address[pair]        = bank_address;
  end

  // Write data comes straight from the crossing register, which holds the
  // word for 288 core_clk cycles after it is captured.
  sram_256x64 u_bank0 (
    .clk          (pair_clock[0]),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (pair_address[0]),
    .write_data   (crossing_data),
    .read_data    (bank_read_data[0])
  );

  sram_256x64 u_bank1 (
    .clk          (pair_clock[0]),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[0]),
    .address      (pair_address[0]),
    .write_data   (crossing_data),
    .read_data    (bank_read_data[1])
  );

  sram_256x64 u_bank2 (
    .clk          (pair_clock[1]),
    .chip_enable  (chip_enable[2]),
    .write_enable (write_enable[1]),
    .address      (pair_address[1]),
    .write_data   (crossing_data),
    .read_data    (bank_read_data[2])
  );

  sram_256x64 u_bank3 (
    .clk          (pair_clock[1]),
    .chip_enable  (chip_enable[3]),
    .write_enable (write_enable[1]),
    .address      (pair_address[1]),
    .write_data   (crossing_data),
    .read_data    (bank_read_data[3])
  );

  sram_256x64 u_bank4 (
    .clk          (pair_clock[2]),
    .chip_enable  (chip_enable[4]),
    .write_enable (write_enable[2]),
    .address      (pair_address[2]),
    .write_data   (crossing_data),
    .read_data    (bank_read_data[4])
  );

  sram_256x64 u_bank5 (
    .clk          (pair_clock[2]),
    .chip_enable  (chip_enable[5]),
    .write_enable (write_enable[2]),
    .address      (pair_address[2]),
    .write_data   (crossing_data),
    .read_data    (bank_read_data[5])
  );

  sram_256x64 u_bank6 (
    .clk          (pair_clock[3]),
    .chip_enable  (chip_enable[6]),
    .write_enable (write_enable[3]),
    .address      (pair_address[3]),
    .write_data   (crossing_data),
    .read_data    (bank_read_data[6])
  );

  sram_256x64 u_bank7 (
    .clk          (pair_clock[3]),
    .chip_enable  (chip_enable[7]),
    .write_enable (write_enable[3]),
    .address      (pair_address[3]),
    .write_data   (crossing_data),
    .read_data    (bank_read_data[7])
  );

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  logic       read_stage1_valid;
  logic [2:0] read_stage1_bank;
  logic       read_stage2_valid;
  logic [2:0] read_stage2_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage1_valid <= 1'b0;
      read_stage2_valid <= 1'b0;
      read_valid        <= 1'b0;
    end else begin
      read_stage1_valid <= read_enable;
      read_stage2_valid <= read_stage1_valid;
      read_valid        <= read_stage2_valid;
    end

    read_stage1_bank <= {read_window, read_address[8]};
    read_stage2_bank <= read_stage1_bank;

    if (read_stage2_valid) begin
      read_data <= bank_read_data[read_stage2_bank];
    end
  end

endmodule
