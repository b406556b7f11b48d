// ============================================================================
// energy_acknowledge_system.sv
// Energy channel ends beside an acknowledge without reset
// ============================================================================

module energy_acknowledge_system (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  input  logic         armed,
  input  logic         gap_active,
  input  logic         search_active,
  input  logic         energy_read_reply,
  input  logic [63:0]  energy_read_data,
  input  logic [9:0]   energy_reply_address,
  input  logic         report_send,
  input  logic [14:0]  report_status,
  input  logic [127:0] report_peaks,
  input  logic [95:0]  report_stamps,
  input  logic [15:0]  report_cycles,

  output logic         core_reset,
  output logic         core_reset_stage1,
  output logic         ring_reset,
  output logic         ring_reset_stage1,
  output logic         ring_reset_core,
  output logic         energy_acknowledge,
  output logic         request_sync,
  output logic         acknowledge_meta,
  output logic         acknowledge_sync,
  output logic         energy_buffered,
  output logic         never_reset_acknowledge,
  output logic         never_reset_meta,
  output logic         never_reset_sync
);

  // --------------------------------------------------------------------------
  // Resets and channel ends, wired as in the top
  // --------------------------------------------------------------------------

  // The rest of the core is left out, so what it drives into core_registers
  // and ring_node is free.

  logic         core_reset_ring;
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
  logic [63:0]  ring_energy_data;
  logic [9:0]   ring_energy_address;
  logic         energy_pending;

  reset_sync u_core_reset_sync (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk     (ring_clk),
    .reset_n (ring_rst_n),
    .reset   (ring_reset)
  );

  sync_2ff u_ring_reset_to_core (
    .clk (core_clk),
    .d   (ring_reset),
    .q   (ring_reset_core)
  );

  sync_2ff u_core_reset_to_ring (
    .clk (ring_clk),
    .d   (core_reset),
    .q   (core_reset_ring)
  );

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
    .window_mask          (),
    .gap_start_time       (),
    .gap_length           (),
    .window_start_time    (),
    .dfe_gain             (),
    .doppler_base         (),
    .doppler_step         (),
    .energy_shift         (),
    .state_words          (),
    .timing_advance       (),
    .phase_advance        (),
    .arm                  (),
    .disarm               (),
    .new_accum            (),
    .energy_read_request  (),
    .energy_read_address  (),
    .energy_read_reply    (energy_read_reply),
    .energy_read_data     (energy_read_data),
    .energy_reply_address (energy_reply_address),
    .energy_pending       (energy_pending),
    .report_send          (report_send),
    .report_status        (report_status),
    .report_peaks         (report_peaks),
    .report_stamps        (report_stamps),
    .report_cycles        (report_cycles)
  );

  ring_node u_ring_node (
    .clk                (ring_clk),
    .reset              (ring_reset),
    .core_reset         (core_reset_ring),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (),
    .ring_out_valid     (),
    .results_irq        (),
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

  // Internal nets that the claims read
  assign core_reset_stage1 = !u_core_reset_sync.stage1;
  assign ring_reset_stage1 = !u_ring_reset_sync.stage1;
  assign request_sync      = u_ring_node.energy_request_sync;
  assign acknowledge_meta  = u_core_registers.u_energy_acknowledge_sync.meta;
  assign acknowledge_sync  = u_core_registers.energy_acknowledge_sync;
  assign energy_buffered   = u_core_registers.energy_buffered;

  // --------------------------------------------------------------------------
  // Acknowledge without reset and its core_clk copy
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    never_reset_acknowledge <= request_sync;
  end

  always_ff @(posedge core_clk) begin
    never_reset_meta <= never_reset_acknowledge;
    never_reset_sync <= never_reset_meta;
  end

endmodule
