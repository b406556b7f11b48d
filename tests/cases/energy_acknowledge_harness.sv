// ============================================================================
// energy_acknowledge_harness.sv
// Clock, reset and start constraints with the two claims
// ============================================================================

module energy_acknowledge_harness (
  input wire         core_clk,
  input wire         core_rst_n,
  input wire         ring_clk,
  input wire         ring_rst_n,
  input wire [7:0]   ring_in_data,
  input wire         ring_in_valid,
  input wire         armed,
  input wire         gap_active,
  input wire         search_active,
  input wire         energy_read_reply,
  input wire [63:0]  energy_read_data,
  input wire [9:0]   energy_reply_address,
  input wire         report_send,
  input wire [14:0]  report_status,
  input wire [127:0] report_peaks,
  input wire [95:0]  report_stamps,
  input wire [15:0]  report_cycles
);

  wire core_reset;
  wire core_reset_stage1;
  wire ring_reset;
  wire ring_reset_stage1;
  wire ring_reset_core;
  wire energy_acknowledge;
  wire request_sync;
  wire acknowledge_meta;
  wire acknowledge_sync;
  wire energy_buffered;
  wire never_reset_acknowledge;
  wire never_reset_meta;
  wire never_reset_sync;

  energy_acknowledge_system u_system (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_rst_n),
    .ring_in_data            (ring_in_data),
    .ring_in_valid           (ring_in_valid),
    .armed                   (armed),
    .gap_active              (gap_active),
    .search_active           (search_active),
    .energy_read_reply       (energy_read_reply),
    .energy_read_data        (energy_read_data),
    .energy_reply_address    (energy_reply_address),
    .report_send             (report_send),
    .report_status           (report_status),
    .report_peaks            (report_peaks),
    .report_stamps           (report_stamps),
    .report_cycles           (report_cycles),
    .core_reset              (core_reset),
    .core_reset_stage1       (core_reset_stage1),
    .ring_reset              (ring_reset),
    .ring_reset_stage1       (ring_reset_stage1),
    .ring_reset_core         (ring_reset_core),
    .energy_acknowledge      (energy_acknowledge),
    .request_sync            (request_sync),
    .acknowledge_meta        (acknowledge_meta),
    .acknowledge_sync        (acknowledge_sync),
    .energy_buffered         (energy_buffered),
    .never_reset_acknowledge (never_reset_acknowledge),
    .never_reset_meta        (never_reset_meta),
    .never_reset_sync        (never_reset_sync)
  );

  // --------------------------------------------------------------------------
  // Edges
  // --------------------------------------------------------------------------

  reg       first = 1'b1;
  reg       core_last;
  reg       ring_last;
  reg       core_pin_last;
  reg       ring_pin_last;
  reg [2:0] core_edges = 3'd4;
  reg [5:0] core_low_edges = 6'd0;
  reg [2:0] ring_low_edges = 3'd0;

  wire core_rise = core_clk && !core_last;
  wire ring_rise = ring_clk && !ring_last;

  always @($global_clock) begin
    first         <= 1'b0;
    core_last     <= core_clk;
    ring_last     <= ring_clk;
    core_pin_last <= core_rst_n;
    ring_pin_last <= ring_rst_n;

    if (ring_rise) begin
      core_edges <= 3'd0;
    end else if (core_rise) begin
      core_edges <= core_edges + 3'd1;
    end

    if (core_rst_n) begin
      core_low_edges <= 6'd0;
    end else if (core_rise && core_low_edges != 6'd63) begin
      core_low_edges <= core_low_edges + 6'd1;
    end

    if (ring_rst_n) begin
      ring_low_edges <= 3'd0;
    end else if (ring_rise && ring_low_edges != 3'd7) begin
      ring_low_edges <= ring_low_edges + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Constraints
  // --------------------------------------------------------------------------

  always @* begin
    // Start with both domains in reset and the copies equal
    if (first) begin
      assume (core_reset && core_reset_stage1 && !core_rst_n);
      assume (ring_reset && ring_reset_stage1 && !ring_rst_n);
      assume (never_reset_acknowledge == energy_acknowledge);
      assume (never_reset_meta == acknowledge_meta);
      assume (never_reset_sync == acknowledge_sync);
    end

`ifndef ANY_CLOCKS
    // Four or five core_clk edges to a ring_clk cycle (4 ns against 904.2 ps)
    if (ring_rise) begin
      assume (core_edges + core_rise >= 4 && core_edges + core_rise <= 5);
    end else begin
      assume (core_edges + core_rise <= 5);
    end
`endif

    // Minimum reset lengths of the interface
    if (!first && core_rst_n && !core_pin_last) begin
      assume (core_low_edges >= 6'd40);
    end
    if (!first && ring_rst_n && !ring_pin_last) begin
      assume (ring_low_edges >= 3'd5);
    end
  end

  // --------------------------------------------------------------------------
  // Claims
  // --------------------------------------------------------------------------

  // Outside a ring reset the two acknowledges agree whenever the request is
  // seen high, so energy_take is the same. In core_clk their copies differ
  // only while the channel is in reset with no reply buffered, so
  // energy_launch is the same too. Every other register then follows.
  always @* begin
    if (!first) begin
      assert (ring_reset || !request_sync || energy_acknowledge == never_reset_acknowledge);
      assert (acknowledge_sync == never_reset_sync || ((core_reset || ring_reset_core) && !energy_buffered));
    end
  end

endmodule
