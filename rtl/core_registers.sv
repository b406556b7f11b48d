// ============================================================================
// core_registers.sv
// Core ends of the ring channels and shadow registers
// ============================================================================

module core_registers (
  input  logic         clk,
  input  logic         reset,
  input  logic         ring_reset,

  input  logic         write_request,
  input  logic [7:0]   write_address,
  input  logic [31:0]  write_data,
  output logic         write_acknowledge,

  output logic         report_request,
  input  logic         report_acknowledge,
  output logic [14:0]  ring_report_status,
  output logic [127:0] ring_report_peaks,
  output logic [95:0]  ring_report_stamps,
  output logic [15:0]  ring_report_cycles,

  output logic         energy_request,
  input  logic         energy_acknowledge,
  output logic [63:0]  ring_energy_data,
  output logic [9:0]   ring_energy_address,

  output logic [3:0]   window_mask,
  output logic [23:0]  gap_start_time,
  output logic [23:0]  gap_length,
  output logic [95:0]  window_start_time,
  output logic [2:0]   dfe_gain,
  output logic [31:0]  doppler_base,
  output logic [31:0]  doppler_step,
  output logic [4:0]   energy_shift,
  output logic [7:0]   state_words,
  output logic [63:0]  timing_advance,
  output logic [23:0]  phase_advance,
  output logic [15:0]  peak_floor,

  output logic         arm,
  output logic         disarm,
  output logic         new_accum,

  output logic         energy_read_request,
  output logic [9:0]   energy_read_address,
  input  logic         energy_read_reply,
  input  logic [63:0]  energy_read_data,
  input  logic [9:0]   energy_reply_address,
  output logic         energy_pending,

  input  logic         report_send,
  // Bit 13 (OVERRUN) is set here, so the sequencer's bit is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0]  report_status,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] report_peaks,
  input  logic [95:0]  report_stamps,
  input  logic [15:0]  report_cycles
);

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDRESS_COMMAND       = 8'h01;
  localparam logic [7:0] ADDRESS_WINDOW_MASK   = 8'h03;
  localparam logic [7:0] ADDRESS_GAP_START     = 8'h04;
  localparam logic [7:0] ADDRESS_GAP_LENGTH    = 8'h05;
  localparam logic [7:0] ADDRESS_WIN_START0    = 8'h06;
  localparam logic [7:0] ADDRESS_WIN_START1    = 8'h07;
  localparam logic [7:0] ADDRESS_WIN_START2    = 8'h08;
  localparam logic [7:0] ADDRESS_WIN_START3    = 8'h09;
  localparam logic [7:0] ADDRESS_DFE_GAIN      = 8'h0A;
  localparam logic [7:0] ADDRESS_DOPPLER_BASE  = 8'h0B;
  localparam logic [7:0] ADDRESS_DOPPLER_STEP  = 8'h0C;
  localparam logic [7:0] ADDRESS_ENERGY_SHIFT  = 8'h0D;
  localparam logic [7:0] ADDRESS_STATE_WORDS   = 8'h0E;
  localparam logic [7:0] ADDRESS_TIMING_ADV_LO = 8'h0F;
  localparam logic [7:0] ADDRESS_TIMING_ADV_HI = 8'h10;
  localparam logic [7:0] ADDRESS_PHASE_ADV     = 8'h11;
  localparam logic [7:0] ADDRESS_ENERGY_ADDR   = 8'h12;
  localparam logic [7:0] ADDRESS_PEAK_FLOOR    = 8'h16;

  // The channels idle while either domain is in reset
  logic channel_reset;

  assign channel_reset = reset || ring_reset;

  // --------------------------------------------------------------------------
  // Write channel receiver
  // --------------------------------------------------------------------------

  logic        write_request_sync;
  logic        write_take;
  logic        write_taken;
  logic [7:0]  taken_address;
  logic [31:0] taken_data;

  sync_2ff u_write_request_sync (
    .clk (clk),
    .d   (write_request),
    .q   (write_request_sync)
  );

  assign write_take = write_request_sync && !write_taken && !write_acknowledge;

  always_ff @(posedge clk) begin
    if (channel_reset) begin
      write_taken       <= 1'b0;
      write_acknowledge <= 1'b0;
    end else begin
      write_taken <= write_take;

      if (write_taken) begin
        write_acknowledge <= 1'b1;
      end else if (!write_request_sync) begin
        write_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      taken_address <= write_address;
      taken_data    <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Shadow registers and commands
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (channel_reset) begin
      window_mask       <= 4'hF;
      gap_start_time    <= '0;
      gap_length        <= '0;
      window_start_time <= '0;
      dfe_gain          <= '0;
      doppler_base      <= '0;
      doppler_step      <= '0;
      energy_shift      <= '0;
      state_words       <= 8'h80;
      timing_advance    <= '0;
      phase_advance     <= '0;
      peak_floor        <= '0;
    end else if (write_taken) begin
      case (taken_address)
        ADDRESS_WINDOW_MASK:   window_mask              <= taken_data[3:0];
        ADDRESS_GAP_START:     gap_start_time           <= taken_data[23:0];
        ADDRESS_GAP_LENGTH:    gap_length               <= taken_data[23:0];
        ADDRESS_WIN_START0:    window_start_time[23:0]  <= taken_data[23:0];
        ADDRESS_WIN_START1:    window_start_time[47:24] <= taken_data[23:0];
        ADDRESS_WIN_START2:    window_start_time[71:48] <= taken_data[23:0];
        ADDRESS_WIN_START3:    window_start_time[95:72] <= taken_data[23:0];
        ADDRESS_DFE_GAIN:      dfe_gain                 <= taken_data[2:0];
        ADDRESS_DOPPLER_BASE:  doppler_base             <= taken_data;
        ADDRESS_DOPPLER_STEP:  doppler_step             <= taken_data;
        ADDRESS_ENERGY_SHIFT:  energy_shift             <= taken_data[4:0];
        ADDRESS_STATE_WORDS:   state_words              <= taken_data[7:0];
        ADDRESS_TIMING_ADV_LO: timing_advance[31:0]     <= taken_data;
        ADDRESS_TIMING_ADV_HI: timing_advance[63:32]    <= taken_data;
        ADDRESS_PHASE_ADV:     phase_advance            <= taken_data[23:0];
        ADDRESS_PEAK_FLOOR:    peak_floor               <= taken_data[15:0];
        default:               ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (channel_reset) begin
      arm                 <= 1'b0;
      disarm              <= 1'b0;
      new_accum           <= 1'b0;
      energy_read_request <= 1'b0;
      energy_read_address <= '0;
    end else begin
      arm                 <= write_taken && taken_address == ADDRESS_COMMAND && taken_data[0];
      disarm              <= write_taken && taken_address == ADDRESS_COMMAND && taken_data[1];
      new_accum           <= write_taken && taken_address == ADDRESS_COMMAND && taken_data[2];
      energy_read_request <= write_taken && taken_address == ADDRESS_ENERGY_ADDR;
      if (write_taken && taken_address == ADDRESS_ENERGY_ADDR) begin
        energy_read_address <= taken_data[9:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report channel sender
  // --------------------------------------------------------------------------

  logic report_acknowledge_sync;
  logic report_idle;
  logic report_take;
  logic overrun;
  logic aborted_held;

  sync_2ff u_report_acknowledge_sync (
    .clk (clk),
    .d   (report_acknowledge),
    .q   (report_acknowledge_sync)
  );

  assign report_idle = !report_request && !report_acknowledge_sync;
  assign report_take = report_send && report_idle && !channel_reset;

  // A report that meets a busy channel is dropped and flagged in the next
  // one. A ring reset drops the report in flight and clears the flag.
  always_ff @(posedge clk) begin
    if (channel_reset) begin
      report_request <= 1'b0;
      overrun        <= 1'b0;
    end else begin
      if (report_acknowledge_sync) begin
        report_request <= 1'b0;
      end

      if (report_send) begin
        if (report_idle) begin
          report_request <= 1'b1;
          overrun        <= 1'b0;
        end else begin
          overrun <= 1'b1;
        end
      end
    end
  end

  // The search control clears ABORTED after every report, sent or not, so a
  // report that is dropped (busy channel or ring reset) hands its ABORTED to
  // the next one taken. Only a core reset clears it otherwise.
  always_ff @(posedge clk) begin
    if (reset) begin
      aborted_held <= 1'b0;
    end else if (report_take) begin
      aborted_held <= 1'b0;
    end else if (report_send && report_status[12]) begin
      aborted_held <= 1'b1;
    end
  end

  // The peak list is reported empty when no window was captured, because
  // the combiner still holds the list of an earlier search then. Bits 30 to
  // 28 of a peak word are always zero and are not registered.
  logic [28:0] ring_report_peak_words [4];

  always_ff @(posedge clk) begin
    if (report_send && report_idle) begin
      ring_report_status <= {report_status[14], overrun, report_status[12] || aborted_held, report_status[11:0]};
      ring_report_stamps <= report_stamps;
      ring_report_cycles <= report_cycles;
      for (int index = 0; index < 4; index++) begin
        if (report_status[3:0] == 4'b0000) begin
          ring_report_peak_words[index] <= '0;
        end else begin
          ring_report_peak_words[index] <= {report_peaks[32 * index + 31],
                                            report_peaks[32 * index +: 28]};
        end
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_peak_word
    assign ring_report_peaks[32 * index +: 32] = {ring_report_peak_words[index][28],
                                                  3'd0,
                                                  ring_report_peak_words[index][27:0]};
  end

  // --------------------------------------------------------------------------
  // Energy channel sender
  // --------------------------------------------------------------------------

  logic        energy_acknowledge_sync;
  logic        energy_awaiting;
  logic        energy_buffered;
  logic [63:0] buffer_data;
  logic [9:0]  buffer_address;
  logic        energy_launch;
  logic        awaiting_next;
  logic        buffered_next;
  logic        request_next;

  sync_2ff u_energy_acknowledge_sync (
    .clk (clk),
    .d   (energy_acknowledge),
    .q   (energy_acknowledge_sync)
  );

  // A reply waits in the buffer while the channel finishes the previous
  // one. Only a reply to a live request is kept, so one that comes after a
  // ring reset has cancelled its request is dropped.
  assign energy_launch = energy_buffered && !energy_request && !energy_acknowledge_sync;

  always_comb begin
    awaiting_next = energy_awaiting;
    buffered_next = energy_buffered;
    request_next  = energy_request;

    if (energy_launch) begin
      buffered_next = 1'b0;
      request_next  = 1'b1;
    end else if (energy_acknowledge_sync) begin
      request_next = 1'b0;
    end

    if (energy_read_reply && energy_awaiting) begin
      awaiting_next = 1'b0;
      buffered_next = 1'b1;
    end

    if (energy_read_request) begin
      awaiting_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (channel_reset) begin
      energy_awaiting <= 1'b0;
      energy_buffered <= 1'b0;
      energy_request  <= 1'b0;
      energy_pending  <= 1'b0;
    end else begin
      energy_awaiting <= awaiting_next;
      energy_buffered <= buffered_next;
      energy_request  <= request_next;
      energy_pending  <= awaiting_next || buffered_next || request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (energy_read_reply && energy_awaiting) begin
      buffer_data    <= energy_read_data;
      buffer_address <= energy_reply_address;
    end

    if (energy_launch) begin
      ring_energy_data    <= buffer_data;
      ring_energy_address <= buffer_address;
    end
  end

endmodule
