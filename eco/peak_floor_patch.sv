// ============================================================================
// peak_floor_patch.sv
// Netlist patch logic for the peak-list floor
// ============================================================================

// Inputs ending in _n are the QN pins of existing scan flops, which hold the
// inverted register value. The reset synchronizers hold the inverted reset,
// so ring_reset and core_reset come straight from their QN pins. Inputs
// ending in _next are the nets that drive the D pins of existing flops
// today, and the matching outputs replace them.
module peak_floor_patch (
  input  logic         ring_clk,
  input  logic         core_clk,

  // Ring node state
  input  logic [7:0]   in_data_n,
  input  logic         in_valid_n,
  input  logic         in_live_n,
  input  logic [2:0]   position_n,
  input  logic         frame_addressed_n,
  input  logic         frame_write_n,
  input  logic [7:0]   frame_address_n,
  input  logic [2:0]   frame_status_n,
  input  logic [31:0]  frame_data_n,
  input  logic         write_request_n,
  input  logic         write_acknowledge_sync_n,
  input  logic         ring_reset,
  input  logic         core_reset_ring_n,

  // Ring node next state, before and after
  input  logic [15:0]  read_value_next,
  input  logic [2:0]   frame_status_next,
  input  logic         write_request_next,
  input  logic [7:0]   write_address_next,
  input  logic [31:0]  write_data_next,
  output logic [15:0]  read_value_patched,
  output logic [2:0]   frame_status_patched,
  output logic         write_request_patched,
  output logic [7:0]   write_address_patched,
  output logic [31:0]  write_data_patched,

  // Core state
  input  logic         write_taken_n,
  input  logic [7:0]   taken_address_n,
  input  logic [15:0]  taken_data_n,
  input  logic         core_reset,
  input  logic         ring_reset_core_n,
  input  logic         search_start_next,
  input  logic         search_start_n,
  input  logic         first_window_n,
  input  logic [15:0]  candidate_energy_n,

  // Peak-list entries, before and after
  input  logic [115:0] entry_n,
  input  logic [115:0] entry_next,
  output logic [115:0] entry_patched
);

  localparam logic [7:0] ADDRESS_PEAK_FLOOR = 8'h16;
  localparam logic [2:0] STATUS_ACK         = 3'b001;
  localparam logic [2:0] STATUS_BUSY        = 3'b100;

  // --------------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------------

  logic       core_reset_ring;
  logic       byte_valid;
  logic       address_byte;
  logic       last_data_byte;
  logic       status_byte;
  logic [2:0] position;
  logic [2:0] frame_status;
  logic       write_busy;
  logic       write_now;
  logic       floor_addressed;
  logic       floor_read;
  logic       floor_busy;
  logic       floor_write;
  logic       floor_forward;

  assign core_reset_ring = !core_reset_ring_n;
  assign position        = ~position_n;
  assign frame_status    = ~frame_status_n;
  assign byte_valid      = !in_valid_n && !in_live_n;
  assign address_byte    = byte_valid && position == 3'd1;
  assign last_data_byte  = byte_valid && position == 3'd5;
  assign status_byte     = byte_valid && position == 3'd6;
  assign write_busy      = !write_request_n || !write_acknowledge_sync_n;

  assign write_now = status_byte && !frame_addressed_n && !frame_write_n && frame_status == STATUS_ACK;

  assign floor_addressed = ~frame_address_n == ADDRESS_PEAK_FLOOR;

  // Address byte of an access to the floor: ACK and its value, where the
  // frozen logic answers ERR with zero
  assign floor_read = address_byte && !ring_reset && !core_reset_ring && ~in_data_n == ADDRESS_PEAK_FLOOR;

  // Last data byte of a floor write while a core write is in flight
  assign floor_busy = last_data_byte && !ring_reset && !frame_write_n
                   && frame_status == STATUS_ACK && floor_addressed && write_busy;

  assign floor_write   = write_now && floor_addressed;
  assign floor_forward = floor_write && !ring_reset && !core_reset_ring;

  logic [15:0] ring_floor;

  always_ff @(posedge ring_clk) begin
    if (ring_reset || core_reset_ring) begin
      ring_floor <= '0;
    end else if (floor_write) begin
      ring_floor <= ~frame_data_n[15:0];
    end
  end

  assign read_value_patched      = read_value_next | ({16{floor_read}} & ring_floor);
  assign frame_status_patched[0] = (frame_status_next[0] || floor_read) && !floor_busy;
  assign frame_status_patched[1] = frame_status_next[1] && !floor_read;
  assign frame_status_patched[2] = frame_status_next[2] || floor_busy;
  assign write_request_patched   = write_request_next || floor_forward;
  assign write_address_patched   = floor_write ? ADDRESS_PEAK_FLOOR : write_address_next;
  assign write_data_patched      = floor_write ? ~frame_data_n : write_data_next;

  // --------------------------------------------------------------------------
  // Core shadow and search copy
  // --------------------------------------------------------------------------

  logic        channel_reset;
  logic [15:0] core_floor;
  logic [15:0] search_floor;

  assign channel_reset = core_reset || !ring_reset_core_n;

  always_ff @(posedge core_clk) begin
    if (channel_reset) begin
      core_floor <= '0;
    end else if (!write_taken_n && ~taken_address_n == ADDRESS_PEAK_FLOOR) begin
      core_floor <= ~taken_data_n;
    end
  end

  // The search parameters are loaded when the first search_start of a search
  // is issued, which is the next state of search_start with first_window set.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      search_floor <= '0;
    end else if (search_start_next && !first_window_n) begin
      search_floor <= core_floor;
    end
  end

  // --------------------------------------------------------------------------
  // Peak-list entries
  // --------------------------------------------------------------------------

  // A candidate below the floor leaves every entry as it is. The reset and
  // the clear at search_start keep their effect.
  logic below_floor;
  logic entries_hold;

  assign below_floor  = ~candidate_energy_n < search_floor;
  assign entries_hold = below_floor && !core_reset && search_start_n;

  peak_floor_entry_select u_entry_select (
    .hold          (entries_hold),
    .entry_n       (entry_n),
    .entry_next    (entry_next),
    .entry_patched (entry_patched)
  );

endmodule
