// ============================================================================
// ring_node.sv
// Byte ring node, register file and channel ends
// ============================================================================

module ring_node (
  input  logic         clk,
  input  logic         reset,
  input  logic         core_reset,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic         results_irq,

  output logic         write_request,
  output logic [7:0]   write_address,
  output logic [31:0]  write_data,
  input  logic         write_acknowledge,

  input  logic         report_request,
  input  logic [14:0]  report_status,
  input  logic [127:0] report_peaks,
  input  logic [95:0]  report_stamps,
  input  logic [15:0]  report_cycles,
  output logic         report_acknowledge,

  input  logic         energy_request,
  input  logic [63:0]  energy_data,
  input  logic [9:0]   energy_address,
  output logic         energy_acknowledge,

  input  logic         armed,
  input  logic         gap_active,
  input  logic         search_active,
  input  logic         energy_pending
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDRESS_ID             = 8'h00;
  localparam logic [7:0] ADDRESS_COMMAND        = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h02;
  localparam logic [7:0] ADDRESS_WINDOW_MASK    = 8'h03;
  localparam logic [7:0] ADDRESS_GAP_START      = 8'h04;
  localparam logic [7:0] ADDRESS_GAP_LENGTH     = 8'h05;
  localparam logic [7:0] ADDRESS_WIN_START0     = 8'h06;
  localparam logic [7:0] ADDRESS_WIN_START1     = 8'h07;
  localparam logic [7:0] ADDRESS_WIN_START2     = 8'h08;
  localparam logic [7:0] ADDRESS_WIN_START3     = 8'h09;
  localparam logic [7:0] ADDRESS_DFE_GAIN       = 8'h0A;
  localparam logic [7:0] ADDRESS_DOPPLER_BASE   = 8'h0B;
  localparam logic [7:0] ADDRESS_DOPPLER_STEP   = 8'h0C;
  localparam logic [7:0] ADDRESS_ENERGY_SHIFT   = 8'h0D;
  localparam logic [7:0] ADDRESS_STATE_WORDS    = 8'h0E;
  localparam logic [7:0] ADDRESS_TIMING_ADV_LO  = 8'h0F;
  localparam logic [7:0] ADDRESS_TIMING_ADV_HI  = 8'h10;
  localparam logic [7:0] ADDRESS_PHASE_ADV      = 8'h11;
  localparam logic [7:0] ADDRESS_ENERGY_ADDR    = 8'h12;
  localparam logic [7:0] ADDRESS_ENERGY_DATA_LO = 8'h13;
  localparam logic [7:0] ADDRESS_ENERGY_DATA_HI = 8'h14;
  localparam logic [7:0] ADDRESS_ENERGY_STATUS  = 8'h15;
  localparam logic [7:0] ADDRESS_PEAK_FLOOR     = 8'h16;
  localparam logic [7:0] ADDRESS_REPORT_STATUS  = 8'h20;
  localparam logic [7:0] ADDRESS_PEAK0          = 8'h21;
  localparam logic [7:0] ADDRESS_PEAK1          = 8'h22;
  localparam logic [7:0] ADDRESS_PEAK2          = 8'h23;
  localparam logic [7:0] ADDRESS_PEAK3          = 8'h24;
  localparam logic [7:0] ADDRESS_STAMP0         = 8'h25;
  localparam logic [7:0] ADDRESS_STAMP1         = 8'h26;
  localparam logic [7:0] ADDRESS_STAMP2         = 8'h27;
  localparam logic [7:0] ADDRESS_STAMP3         = 8'h28;
  localparam logic [7:0] ADDRESS_SEARCH_CYCLES  = 8'h29;
  localparam logic [7:0] ADDRESS_IRQ_CLEAR      = 8'h2A;

  localparam logic [31:0] ID_VALUE = 32'h4D475331;

  localparam logic [7:0] STATUS_ACK  = 8'h01;
  localparam logic [7:0] STATUS_ERR  = 8'h02;
  localparam logic [7:0] STATUS_BUSY = 8'h04;

  function automatic logic address_known(input logic [7:0] address);
    return address <= ADDRESS_PEAK_FLOOR
        || (address >= ADDRESS_REPORT_STATUS && address <= ADDRESS_IRQ_CLEAR);
  endfunction

  function automatic logic address_read_only(input logic [7:0] address);
    return address == ADDRESS_ID
        || address == ADDRESS_STATUS
        || (address >= ADDRESS_ENERGY_DATA_LO && address <= ADDRESS_ENERGY_STATUS)
        || (address >= ADDRESS_REPORT_STATUS && address <= ADDRESS_SEARCH_CYCLES);
  endfunction

  function automatic logic address_core(input logic [7:0] address);
    return address == ADDRESS_COMMAND
        || (address >= ADDRESS_WINDOW_MASK && address <= ADDRESS_ENERGY_ADDR)
        || address == ADDRESS_PEAK_FLOOR;
  endfunction

  // --------------------------------------------------------------------------
  // Crossing synchronizers
  // --------------------------------------------------------------------------

  logic write_acknowledge_sync;
  logic report_request_sync;
  logic energy_request_sync;
  logic armed_sync;
  logic gap_active_sync;
  logic search_active_sync;
  logic energy_pending_sync;

  sync_2ff u_write_acknowledge_sync (
    .clk (clk),
    .d   (write_acknowledge),
    .q   (write_acknowledge_sync)
  );

  sync_2ff u_report_request_sync (
    .clk (clk),
    .d   (report_request),
    .q   (report_request_sync)
  );

  sync_2ff u_energy_request_sync (
    .clk (clk),
    .d   (energy_request),
    .q   (energy_request_sync)
  );

  sync_2ff u_armed_sync (
    .clk (clk),
    .d   (armed),
    .q   (armed_sync)
  );

  sync_2ff u_gap_active_sync (
    .clk (clk),
    .d   (gap_active),
    .q   (gap_active_sync)
  );

  sync_2ff u_search_active_sync (
    .clk (clk),
    .d   (search_active),
    .q   (search_active_sync)
  );

  sync_2ff u_energy_pending_sync (
    .clk (clk),
    .d   (energy_pending),
    .q   (energy_pending_sync)
  );

  // --------------------------------------------------------------------------
  // Pin registers and frame position
  // --------------------------------------------------------------------------

  logic [7:0] in_data;
  logic       in_valid;
  logic       in_live;
  logic       byte_valid;
  logic [2:0] position;

  always_ff @(posedge clk) begin
    in_data  <= ring_in_data;
    in_valid <= ring_in_valid;
  end

  // The pin registers have no reset. in_live marks a byte taken at an edge
  // outside reset, so nothing taken during reset is forwarded.
  assign byte_valid = in_valid && in_live;

  // position is the index of the byte in in_data within its run of valid
  // bytes, held at 7 for the eighth byte and later.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_live  <= 1'b0;
      position <= '0;
    end else begin
      in_live <= 1'b1;
      if (!byte_valid) begin
        position <= '0;
      end else if (position != 3'd7) begin
        position <= position + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic [3:0]  window_mask;
  logic [23:0] gap_start_time;
  logic [23:0] gap_length;
  logic [23:0] window_start [4];
  logic [2:0]  dfe_gain;
  logic [31:0] doppler_base;
  logic [31:0] doppler_step;
  logic [4:0]  energy_shift;
  logic [7:0]  state_words;
  logic [63:0] timing_advance;
  logic [23:0] phase_advance;
  logic [9:0]  energy_read_address;
  logic [15:0] peak_floor;

  logic [63:0] energy_value;
  logic [9:0]  energy_value_address;
  logic        energy_valid;

  logic [14:0] mirror_status;
  logic [28:0] mirror_peak [4];
  logic [23:0] mirror_stamp [4];
  logic [15:0] mirror_cycles;

  logic        write_busy;
  logic [31:0] status_value;
  logic [31:0] register_value;

  assign write_busy = write_request || write_acknowledge_sync;

  assign status_value = {25'd0,
                         results_irq,
                         energy_pending_sync,
                         write_busy,
                         1'b0,
                         search_active_sync,
                         gap_active_sync,
                         armed_sync};

  always_comb begin
    case (in_data)
      ADDRESS_ID:             register_value = ID_VALUE;
      ADDRESS_STATUS:         register_value = status_value;
      ADDRESS_WINDOW_MASK:    register_value = {28'd0, window_mask};
      ADDRESS_GAP_START:      register_value = {8'd0, gap_start_time};
      ADDRESS_GAP_LENGTH:     register_value = {8'd0, gap_length};
      ADDRESS_WIN_START0:     register_value = {8'd0, window_start[0]};
      ADDRESS_WIN_START1:     register_value = {8'd0, window_start[1]};
      ADDRESS_WIN_START2:     register_value = {8'd0, window_start[2]};
      ADDRESS_WIN_START3:     register_value = {8'd0, window_start[3]};
      ADDRESS_DFE_GAIN:       register_value = {29'd0, dfe_gain};
      ADDRESS_DOPPLER_BASE:   register_value = doppler_base;
      ADDRESS_DOPPLER_STEP:   register_value = doppler_step;
      ADDRESS_ENERGY_SHIFT:   register_value = {27'd0, energy_shift};
      ADDRESS_STATE_WORDS:    register_value = {24'd0, state_words};
      ADDRESS_TIMING_ADV_LO:  register_value = timing_advance[31:0];
      ADDRESS_TIMING_ADV_HI:  register_value = timing_advance[63:32];
      ADDRESS_PHASE_ADV:      register_value = {8'd0, phase_advance};
      ADDRESS_ENERGY_ADDR:    register_value = {22'd0, energy_read_address};
      ADDRESS_ENERGY_DATA_LO: register_value = energy_value[31:0];
      ADDRESS_ENERGY_DATA_HI: register_value = energy_value[63:32];
      ADDRESS_ENERGY_STATUS:  register_value = {20'd0, energy_value_address, 1'b0, energy_valid};
      ADDRESS_PEAK_FLOOR:     register_value = {16'd0, peak_floor};
      ADDRESS_REPORT_STATUS:  register_value = {17'd0, mirror_status};
      ADDRESS_PEAK0:          register_value = {mirror_peak[0][28], 3'd0, mirror_peak[0][27:0]};
      ADDRESS_PEAK1:          register_value = {mirror_peak[1][28], 3'd0, mirror_peak[1][27:0]};
      ADDRESS_PEAK2:          register_value = {mirror_peak[2][28], 3'd0, mirror_peak[2][27:0]};
      ADDRESS_PEAK3:          register_value = {mirror_peak[3][28], 3'd0, mirror_peak[3][27:0]};
      ADDRESS_STAMP0:         register_value = {8'd0, mirror_stamp[0]};
      ADDRESS_STAMP1:         register_value = {8'd0, mirror_stamp[1]};
      ADDRESS_STAMP2:         register_value = {8'd0, mirror_stamp[2]};
      ADDRESS_STAMP3:         register_value = {8'd0, mirror_stamp[3]};
      ADDRESS_SEARCH_CYCLES:  register_value = {16'd0, mirror_cycles};
      default:                register_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Frame decode
  // --------------------------------------------------------------------------

  logic        frame_addressed;
  logic        frame_write;
  logic [7:0]  frame_address;
  logic [31:0] frame_data;
  logic [31:0] read_value;
  logic [7:0]  frame_status;
  logic [7:0]  read_byte;
  logic        header_byte;
  logic        address_byte;
  logic        data_byte;
  logic        last_data_byte;
  logic        status_byte;
  logic        write_now;

  assign header_byte    = byte_valid && position == 3'd0;
  assign address_byte   = byte_valid && position == 3'd1;
  assign data_byte      = byte_valid && position >= 3'd2 && position <= 3'd5;
  assign last_data_byte = byte_valid && position == 3'd5;
  assign status_byte    = byte_valid && position == 3'd6;

  assign write_now = status_byte && frame_addressed && frame_write && frame_status == STATUS_ACK;

  // The outcome is decided with the address byte, so the read data and the
  // status byte agree. WRITE_BUSY is judged on the last data byte instead,
  // because a write is taken only when the frame is complete.
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_addressed <= 1'b0;
      frame_write     <= 1'b0;
      frame_address   <= '0;
      read_value      <= '0;
      frame_status    <= STATUS_ACK;
    end else begin
      if (header_byte) begin
        frame_addressed <= in_data[3:0] == 4'd0;
        frame_write     <= in_data[4];
      end

      // Unknown addresses read as zero, so only BUSY needs the data cleared
      if (address_byte) begin
        frame_address <= in_data;
        if (core_reset) begin
          frame_status <= STATUS_BUSY;
          read_value   <= '0;
        end else if (!address_known(in_data) || (frame_write && address_read_only(in_data))) begin
          frame_status <= STATUS_ERR;
          read_value   <= register_value;
        end else begin
          frame_status <= STATUS_ACK;
          read_value   <= register_value;
        end
      end

      if (last_data_byte && frame_write && frame_status == STATUS_ACK
          && address_core(frame_address) && write_busy) begin
        frame_status <= STATUS_BUSY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_byte) begin
      case (position)
        3'd2:    frame_data[7:0]   <= in_data;
        3'd3:    frame_data[15:8]  <= in_data;
        3'd4:    frame_data[23:16] <= in_data;
        default: frame_data[31:24] <= in_data;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Forwarding pipeline
  // --------------------------------------------------------------------------

  logic [7:0] forward_data;
  logic [7:0] middle_data;
  logic       middle_valid;

  always_comb begin
    case (position)
      3'd2:    read_byte = read_value[7:0];
      3'd3:    read_byte = read_value[15:8];
      3'd4:    read_byte = read_value[23:16];
      default: read_byte = read_value[31:24];
    endcase
  end

  always_comb begin
    forward_data = in_data;
    if (!byte_valid) begin
      forward_data = 8'd0;
    end else if (header_byte) begin
      forward_data = {in_data[7:4], in_data[3:0] - 4'd1};
    end else if (data_byte && frame_addressed && !frame_write) begin
      forward_data = read_byte;
    end else if (status_byte && frame_addressed) begin
      forward_data = frame_status;
    end
  end

  // A byte taken at edge k is in middle_data after k + 1 and at the pins
  // after k + 2.
  always_ff @(posedge clk) begin
    if (reset) begin
      middle_data    <= '0;
      middle_valid   <= 1'b0;
      ring_out_data  <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      middle_data    <= forward_data;
      middle_valid   <= byte_valid;
      ring_out_data  <= middle_data;
      ring_out_valid <= middle_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  // The copy of the core registers is held at its reset values while the
  // core is in reset, so that it always matches the core_clk shadow.
  always_ff @(posedge clk) begin
    if (reset || core_reset) begin
      window_mask         <= 4'hF;
      gap_start_time      <= '0;
      gap_length          <= '0;
      dfe_gain            <= '0;
      doppler_base        <= '0;
      doppler_step        <= '0;
      energy_shift        <= '0;
      state_words         <= 8'h80;
      timing_advance      <= '0;
      phase_advance       <= '0;
      energy_read_address <= '0;
      peak_floor          <= '0;
      for (int w = 0; w < 4; w++) begin
        window_start[w] <= '0;
      end
    end else if (write_now) begin
      case (frame_address)
        ADDRESS_WINDOW_MASK:   window_mask           <= frame_data[3:0];
        ADDRESS_GAP_START:     gap_start_time        <= frame_data[23:0];
        ADDRESS_GAP_LENGTH:    gap_length            <= frame_data[23:0];
        ADDRESS_WIN_START0:    window_start[0]       <= frame_data[23:0];
        ADDRESS_WIN_START1:    window_start[1]       <= frame_data[23:0];
        ADDRESS_WIN_START2:    window_start[2]       <= frame_data[23:0];
        ADDRESS_WIN_START3:    window_start[3]       <= frame_data[23:0];
        ADDRESS_DFE_GAIN:      dfe_gain              <= frame_data[2:0];
        ADDRESS_DOPPLER_BASE:  doppler_base          <= frame_data;
        ADDRESS_DOPPLER_STEP:  doppler_step          <= frame_data;
        ADDRESS_ENERGY_SHIFT:  energy_shift          <= frame_data[4:0];
        ADDRESS_STATE_WORDS:   state_words           <= frame_data[7:0];
        ADDRESS_TIMING_ADV_LO: timing_advance[31:0]  <= frame_data;
        ADDRESS_TIMING_ADV_HI: timing_advance[63:32] <= frame_data;
        ADDRESS_PHASE_ADV:     phase_advance         <= frame_data[23:0];
        ADDRESS_ENERGY_ADDR:   energy_read_address   <= frame_data[9:0];
        ADDRESS_PEAK_FLOOR:    peak_floor            <= frame_data[15:0];
        default:               ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Write channel sender
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset || core_reset) begin
      write_request <= 1'b0;
    end else if (write_now && address_core(frame_address)) begin
      write_request <= 1'b1;
    end else if (write_acknowledge_sync) begin
      write_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now && address_core(frame_address)) begin
      write_address <= frame_address;
      write_data    <= frame_data;
    end
  end

  // --------------------------------------------------------------------------
  // Report channel receiver and results interrupt
  // --------------------------------------------------------------------------

  logic report_take;
  logic irq_clear;

  // The interrupt is the receiver's side of the handshake: it rises when the
  // report is copied, and the host's clear raises the acknowledge.
  assign report_take = report_request_sync && !results_irq && !report_acknowledge;
  assign irq_clear   = write_now && frame_address == ADDRESS_IRQ_CLEAR && frame_data[0];

  always_ff @(posedge clk) begin
    if (reset || core_reset) begin
      results_irq        <= 1'b0;
      report_acknowledge <= 1'b0;
    end else begin
      if (report_take) begin
        results_irq <= 1'b1;
      end else if (irq_clear && results_irq) begin
        results_irq        <= 1'b0;
        report_acknowledge <= 1'b1;
      end else if (!report_request_sync) begin
        report_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mirror_status <= '0;
      mirror_cycles <= '0;
      for (int index = 0; index < 4; index++) begin
        mirror_peak[index]  <= '0;
        mirror_stamp[index] <= '0;
      end
    end else if (report_take) begin
      mirror_status <= report_status;
      mirror_cycles <= report_cycles;
      for (int index = 0; index < 4; index++) begin
        mirror_peak[index]  <= {report_peaks[32 * index + 31],
                                report_peaks[32 * index +: 28]};
        mirror_stamp[index] <= report_stamps[24 * index +: 24];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Energy channel receiver
  // --------------------------------------------------------------------------

  logic energy_take;

  assign energy_take = energy_request_sync && !energy_acknowledge;

  always_ff @(posedge clk) begin
    if (reset || core_reset) begin
      energy_acknowledge <= 1'b0;
    end else begin
      energy_acknowledge <= energy_request_sync;
    end
  end

  // A write of ENERGY_ADDR clears VALID even when a reply to the previous
  // address lands in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      energy_value         <= '0;
      energy_value_address <= '0;
      energy_valid         <= 1'b0;
    end else begin
      if (energy_take) begin
        energy_value         <= energy_data;
        energy_value_address <= energy_address;
        energy_valid         <= 1'b1;
      end

      if (write_now && frame_address == ADDRESS_ENERGY_ADDR) begin
        energy_valid <= 1'b0;
      end
    end
  end

endmodule
