// ============================================================================
// ernak_mgs.sv
// Ernak-MGS top level
// ============================================================================

module ernak_mgs #(
  parameter int LANES = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dfe_clk,
  input  logic        dfe_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [63:0] dfe_data,
  input  logic        dfe_valid,

  input  logic [63:0] state_in_data,
  input  logic        state_in_valid,
  output logic        state_in_ready,
  output logic [63:0] state_out_data,
  output logic        state_out_valid,
  input  logic        state_out_ready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        results_irq,
  input  logic        frame_strobe,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset;
  logic dfe_reset;
  logic ring_reset;
  logic dfe_reset_core;
  logic ring_reset_core;
  logic core_reset_dfe;
  logic core_reset_ring;

  reset_sync u_core_reset_sync (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  reset_sync u_dfe_reset_sync (
    .clk     (dfe_clk),
    .reset_n (dfe_rst_n),
    .reset   (dfe_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk     (ring_clk),
    .reset_n (ring_rst_n),
    .reset   (ring_reset)
  );

  sync_2ff u_dfe_reset_to_core (
    .clk (core_clk),
    .d   (dfe_reset),
    .q   (dfe_reset_core)
  );

  sync_2ff u_ring_reset_to_core (
    .clk (core_clk),
    .d   (ring_reset),
    .q   (ring_reset_core)
  );

  sync_2ff u_core_reset_to_dfe (
    .clk (dfe_clk),
    .d   (core_reset),
    .q   (core_reset_dfe)
  );

  sync_2ff u_core_reset_to_ring (
    .clk (ring_clk),
    .d   (core_reset),
    .q   (core_reset_ring)
  );

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  logic [63:0] pack_data;
  logic        pack_toggle;
  logic [23:0] pack_stamp;
  logic        capture_enable;
  logic [2:0]  dfe_gain;

  dfe_frontend u_dfe_frontend (
    .clk            (dfe_clk),
    .reset          (dfe_reset),
    .core_reset     (core_reset_dfe),
    .dfe_data       (dfe_data),
    .dfe_valid      (dfe_valid),
    .capture_enable (capture_enable),
    .gain           (dfe_gain),
    .pack_data      (pack_data),
    .pack_toggle    (pack_toggle),
    .pack_stamp     (pack_stamp)
  );

  // --------------------------------------------------------------------------
  // Capture store
  // --------------------------------------------------------------------------

  logic        capture_active;
  logic [1:0]  capture_window;
  logic        word_written;
  logic        window_full;
  logic [23:0] window_stamp;
  logic        store_read_enable;
  logic [1:0]  store_read_window;
  logic [8:0]  store_read_address;
  logic        store_read_valid;
  logic [63:0] store_read_data;

  capture_store u_capture_store (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .pack_data      (pack_data),
    .pack_toggle    (pack_toggle),
    .pack_stamp     (pack_stamp),
    .capture_active (capture_active),
    .capture_window (capture_window),
    .word_written   (word_written),
    .window_full    (window_full),
    .window_stamp   (window_stamp),
    .read_enable    (store_read_enable),
    .read_window    (store_read_window),
    .read_address   (store_read_address),
    .read_valid     (store_read_valid),
    .read_data      (store_read_data)
  );

  // --------------------------------------------------------------------------
  // Correlator
  // --------------------------------------------------------------------------

  logic        search_start;
  logic        search_abort;
  logic        search_active;
  logic [1:0]  search_window;
  logic        search_fresh;
  logic [31:0] search_doppler_base;
  logic [31:0] search_doppler_step;
  logic [4:0]  search_energy_shift;
  logic [15:0] search_peak_floor;
  logic        correlator_busy;
  logic        result_valid;
  logic [15:0] result_re;
  logic [15:0] result_im;
  logic [7:0]  result_timing;
  logic [1:0]  result_pss;
  logic        result_antenna;
  logic [1:0]  result_doppler;
  logic        stream_done;

  correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .start          (search_start),
    .abort          (search_abort),
    .window         (search_window),
    .doppler_base   (search_doppler_base),
    .doppler_step   (search_doppler_step),
    .busy           (correlator_busy),
    .read_enable    (store_read_enable),
    .read_window    (store_read_window),
    .read_address   (store_read_address),
    .read_valid     (store_read_valid),
    .read_data      (store_read_data),
    .result_valid   (result_valid),
    .result_re      (result_re),
    .result_im      (result_im),
    .result_timing  (result_timing),
    .result_pss     (result_pss),
    .result_antenna (result_antenna),
    .result_doppler (result_doppler),
    .stream_done    (stream_done)
  );

  // --------------------------------------------------------------------------
  // Energy combiner
  // --------------------------------------------------------------------------

  logic         window_done;
  logic         combiner_busy;
  logic [127:0] peak_list;
  logic         energy_read_request;
  logic [9:0]   energy_read_address;
  logic         energy_read_reply;
  logic [63:0]  energy_read_data;
  logic [9:0]   energy_reply_address;

  energy_combiner u_energy_combiner (
    .clk                (core_clk),
    .reset              (core_reset),
    .window_start       (search_start),
    .fresh              (search_fresh),
    .energy_shift       (search_energy_shift),
    .peak_floor         (search_peak_floor),
    .abort              (search_abort),
    .search_active      (search_active),
    .result_valid       (result_valid),
    .result_re          (result_re),
    .result_im          (result_im),
    .result_timing      (result_timing),
    .result_pss         (result_pss),
    .result_antenna     (result_antenna),
    .result_doppler     (result_doppler),
    .stream_done        (stream_done),
    .window_done        (window_done),
    .busy               (combiner_busy),
    .peak_list          (peak_list),
    .read_request       (energy_read_request),
    .read_address       (energy_read_address),
    .read_reply         (energy_read_reply),
    .read_data          (energy_read_data),
    .read_reply_address (energy_reply_address)
  );

  // --------------------------------------------------------------------------
  // Serving state
  // --------------------------------------------------------------------------

  logic        gap_start;
  logic        gap_end;
  logic        serving_busy;
  logic [7:0]  state_words;
  logic [63:0] timing_advance;
  logic [23:0] phase_advance;

  serving_state u_serving_state (
    .clk             (core_clk),
    .reset           (core_reset),
    .state_in_data   (state_in_data),
    .state_in_valid  (state_in_valid),
    .state_in_ready  (state_in_ready),
    .state_out_data  (state_out_data),
    .state_out_valid (state_out_valid),
    .state_out_ready (state_out_ready),
    .gap_start       (gap_start),
    .gap_end         (gap_end),
    .state_words     (state_words),
    .timing_advance  (timing_advance),
    .phase_advance   (phase_advance),
    .busy            (serving_busy)
  );

  // --------------------------------------------------------------------------
  // Gap sequencer
  // --------------------------------------------------------------------------

  logic [3:0]   window_mask;
  logic [23:0]  gap_start_time;
  logic [23:0]  gap_length;
  logic [95:0]  window_start_time;
  logic [31:0]  doppler_base;
  logic [31:0]  doppler_step;
  logic [4:0]   energy_shift;
  logic [15:0]  peak_floor;
  logic         command_arm;
  logic         command_disarm;
  logic         command_new_accum;
  logic         report_send;
  logic [14:0]  report_status;
  logic [95:0]  report_stamps;
  logic [15:0]  report_cycles;
  logic         armed;
  logic         gap_active;

  gap_sequencer u_gap_sequencer (
    .clk                 (core_clk),
    .reset               (core_reset),
    .frame_strobe        (frame_strobe),
    .ring_reset          (ring_reset_core),
    .dfe_reset           (dfe_reset_core),
    .window_mask         (window_mask),
    .gap_start_time      (gap_start_time),
    .gap_length          (gap_length),
    .window_start_time   (window_start_time),
    .doppler_base        (doppler_base),
    .doppler_step        (doppler_step),
    .energy_shift        (energy_shift),
    .peak_floor          (peak_floor),
    .arm                 (command_arm),
    .disarm              (command_disarm),
    .new_accum           (command_new_accum),
    .capture_enable      (capture_enable),
    .capture_active      (capture_active),
    .capture_window      (capture_window),
    .word_written        (word_written),
    .window_full         (window_full),
    .window_stamp        (window_stamp),
    .gap_start           (gap_start),
    .gap_end             (gap_end),
    .serving_busy        (serving_busy),
    .search_start        (search_start),
    .search_abort        (search_abort),
    .search_active       (search_active),
    .search_window       (search_window),
    .search_fresh        (search_fresh),
    .search_doppler_base (search_doppler_base),
    .search_doppler_step (search_doppler_step),
    .search_energy_shift (search_energy_shift),
    .search_peak_floor   (search_peak_floor),
    .correlator_busy     (correlator_busy),
    .combiner_busy       (combiner_busy),
    .window_done         (window_done),
    .report_send         (report_send),
    .report_status       (report_status),
    .report_stamps       (report_stamps),
    .report_cycles       (report_cycles),
    .armed               (armed),
    .gap_active          (gap_active)
  );

  // --------------------------------------------------------------------------
  // Register shadow and ring node
  // --------------------------------------------------------------------------

  logic         write_request;
  logic [7:0]   write_address;
  logic [31:0]  write_data;
  logic         write_acknowledge;
  logic         report_request;
  logic         report_acknowledge;
  logic [14:0]  ring_report_status;
  logic [127:0] ring_report_peaks;
  logic [95:0]  ring_report_stamps;
  logic [15:0]  ring_report_cycles;
  logic         energy_request;
  logic         energy_acknowledge;
  logic [63:0]  ring_energy_data;
  logic [9:0]   ring_energy_address;
  logic         energy_pending;

  core_registers u_core_registers (
    .clk                  (core_clk),
    .reset                (core_reset),
    .ring_reset           (ring_reset_core),
    .write_request        (write_request),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_acknowledge    (write_acknowledge),
    .report_request       (report_request),
    .report_acknowledge   (report_acknowledge),
    .ring_report_status   (ring_report_status),
    .ring_report_peaks    (ring_report_peaks),
    .ring_report_stamps   (ring_report_stamps),
    .ring_report_cycles   (ring_report_cycles),
    .energy_request       (energy_request),
    .energy_acknowledge   (energy_acknowledge),
    .ring_energy_data     (ring_energy_data),
    .ring_energy_address  (ring_energy_address),
    .window_mask          (window_mask),
    .gap_start_time       (gap_start_time),
    .gap_length           (gap_length),
    .window_start_time    (window_start_time),
    .dfe_gain             (dfe_gain),
    .doppler_base         (doppler_base),
    .doppler_step         (doppler_step),
    .energy_shift         (energy_shift),
    .state_words          (state_words),
    .timing_advance       (timing_advance),
    .phase_advance        (phase_advance),
    .peak_floor           (peak_floor),
    .arm                  (command_arm),
    .disarm               (command_disarm),
    .new_accum            (command_new_accum),
    .energy_read_request  (energy_read_request),
    .energy_read_address  (energy_read_address),
    .energy_read_reply    (energy_read_reply),
    .energy_read_data     (energy_read_data),
    .energy_reply_address (energy_reply_address),
    .energy_pending       (energy_pending),
    .report_send          (report_send),
    .report_status        (report_status),
    .report_peaks         (peak_list),
    .report_stamps        (report_stamps),
    .report_cycles        (report_cycles)
  );

  ring_node u_ring_node (
    .clk                (ring_clk),
    .reset              (ring_reset),
    .core_reset         (core_reset_ring),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .results_irq        (results_irq),
    .write_request      (write_request),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_acknowledge  (write_acknowledge),
    .report_request     (report_request),
    .report_status      (ring_report_status),
    .report_peaks       (ring_report_peaks),
    .report_stamps      (ring_report_stamps),
    .report_cycles      (ring_report_cycles),
    .report_acknowledge (report_acknowledge),
    .energy_request     (energy_request),
    .energy_data        (ring_energy_data),
    .energy_address     (ring_energy_address),
    .energy_acknowledge (energy_acknowledge),
    .armed              (armed),
    .gap_active         (gap_active),
    .search_active      (search_active),
    .energy_pending     (energy_pending)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched after placement, which drives scan_out from the
  // last flop of each chain.
  assign scan_out = '0;

endmodule
