diff -ruN a/rtl/core_registers.sv b/rtl/core_registers.sv
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -36,6 +36,7 @@
   output logic [7:0]   state_words,
   output logic [63:0]  timing_advance,
   output logic [23:0]  phase_advance,
+  output logic [15:0]  peak_floor,
 
   output logic         arm,
   output logic         disarm,
@@ -79,6 +80,7 @@
   localparam logic [7:0] ADDRESS_TIMING_ADV_HI = 8'h10;
   localparam logic [7:0] ADDRESS_PHASE_ADV     = 8'h11;
   localparam logic [7:0] ADDRESS_ENERGY_ADDR   = 8'h12;
+  localparam logic [7:0] ADDRESS_PEAK_FLOOR    = 8'h16;
 
   // The channels idle while either domain is in reset
   logic channel_reset;
@@ -142,6 +144,7 @@
       state_words       <= 8'h80;
       timing_advance    <= '0;
       phase_advance     <= '0;
+      peak_floor        <= '0;
     end else if (write_taken) begin
       case (taken_address)
         ADDRESS_WINDOW_MASK:   window_mask              <= taken_data[3:0];
@@ -159,6 +162,7 @@
         ADDRESS_TIMING_ADV_LO: timing_advance[31:0]     <= taken_data;
         ADDRESS_TIMING_ADV_HI: timing_advance[63:32]    <= taken_data;
         ADDRESS_PHASE_ADV:     phase_advance            <= taken_data[23:0];
+        ADDRESS_PEAK_FLOOR:    peak_floor               <= taken_data[15:0];
         default:               ;
       endcase
     end
diff -ruN a/rtl/energy_combiner.sv b/rtl/energy_combiner.sv
--- a/rtl/energy_combiner.sv
+++ b/rtl/energy_combiner.sv
@@ -10,6 +10,7 @@
   input  logic         window_start,
   input  logic         fresh,
   input  logic [4:0]   energy_shift,
+  input  logic [15:0]  peak_floor,
   input  logic         abort,
   input  logic         search_active,
 
@@ -357,6 +358,7 @@
     .clk               (clk),
     .reset             (reset),
     .clear             (window_start),
+    .floor             (peak_floor),
     .candidate_valid   (candidate_valid),
     .candidate_energy  (candidate_energy),
     .candidate_timing  (candidate_timing),
diff -ruN a/rtl/ernak_mgs.sv b/rtl/ernak_mgs.sv
--- a/rtl/ernak_mgs.sv
+++ b/rtl/ernak_mgs.sv
@@ -158,6 +158,7 @@
   logic [31:0] search_doppler_base;
   logic [31:0] search_doppler_step;
   logic [4:0]  search_energy_shift;
+  logic [15:0] search_peak_floor;
   logic        correlator_busy;
   logic        result_valid;
   logic [15:0] result_re;
@@ -214,6 +215,7 @@
     .window_start       (search_start),
     .fresh              (search_fresh),
     .energy_shift       (search_energy_shift),
+    .peak_floor         (search_peak_floor),
     .abort              (search_abort),
     .search_active      (search_active),
     .result_valid       (result_valid),
@@ -273,6 +275,7 @@
   logic [31:0]  doppler_base;
   logic [31:0]  doppler_step;
   logic [4:0]   energy_shift;
+  logic [15:0]  peak_floor;
   logic         command_arm;
   logic         command_disarm;
   logic         command_new_accum;
@@ -296,6 +299,7 @@
     .doppler_base        (doppler_base),
     .doppler_step        (doppler_step),
     .energy_shift        (energy_shift),
+    .peak_floor          (peak_floor),
     .arm                 (command_arm),
     .disarm              (command_disarm),
     .new_accum           (command_new_accum),
@@ -316,6 +320,7 @@
     .search_doppler_base (search_doppler_base),
     .search_doppler_step (search_doppler_step),
     .search_energy_shift (search_energy_shift),
+    .search_peak_floor   (search_peak_floor),
     .correlator_busy     (correlator_busy),
     .combiner_busy       (combiner_busy),
     .window_done         (window_done),
@@ -376,6 +381,7 @@
     .state_words          (state_words),
     .timing_advance       (timing_advance),
     .phase_advance        (phase_advance),
+    .peak_floor           (peak_floor),
     .arm                  (command_arm),
     .disarm               (command_disarm),
     .new_accum            (command_new_accum),
diff -ruN a/rtl/gap_sequencer.sv b/rtl/gap_sequencer.sv
--- a/rtl/gap_sequencer.sv
+++ b/rtl/gap_sequencer.sv
@@ -17,6 +17,7 @@
   input  logic [31:0] doppler_base,
   input  logic [31:0] doppler_step,
   input  logic [4:0]  energy_shift,
+  input  logic [15:0] peak_floor,
   input  logic        arm,
   input  logic        disarm,
   input  logic        new_accum,
@@ -40,6 +41,7 @@
   output logic [31:0] search_doppler_base,
   output logic [31:0] search_doppler_step,
   output logic [4:0]  search_energy_shift,
+  output logic [15:0] search_peak_floor,
   input  logic        correlator_busy,
   input  logic        combiner_busy,
   input  logic        window_done,
@@ -403,6 +405,7 @@
       search_doppler_base <= '0;
       search_doppler_step <= '0;
       search_energy_shift <= '0;
+      search_peak_floor   <= '0;
       cycle_count         <= '0;
       report_cycles       <= '0;
       report_send         <= 1'b0;
@@ -472,6 +475,7 @@
                 search_doppler_base <= doppler_base;
                 search_doppler_step <= doppler_step;
                 search_energy_shift <= energy_shift;
+                search_peak_floor   <= peak_floor;
               end
             end
           end
diff -ruN a/rtl/peak_list.sv b/rtl/peak_list.sv
--- a/rtl/peak_list.sv
+++ b/rtl/peak_list.sv
@@ -7,6 +7,7 @@
   input  logic         clk,
   input  logic         reset,
   input  logic         clear,
+  input  logic [15:0]  floor,
   input  logic         candidate_valid,
   input  logic [15:0]  candidate_energy,
   input  logic [7:0]   candidate_timing,
@@ -27,6 +28,12 @@
   // Insertion
   // --------------------------------------------------------------------------
 
+  // A candidate below the floor leaves the list as it is. The floor compare
+  // runs beside the entry compares and only gates the update.
+  logic above_floor;
+
+  assign above_floor = candidate_energy >= floor;
+
   // An entry of equal value stays ahead of the candidate, so ties keep the
   // earlier one. The list is sorted, so stays is a run of ones from entry 0
   // and the candidate lands just after the run.
@@ -45,7 +52,7 @@
         entry_pss[index]     <= 2'd0;
         entry_doppler[index] <= 2'd0;
       end
-    end else if (candidate_valid) begin
+    end else if (candidate_valid && above_floor) begin
       for (int index = 3; index > 0; index--) begin
         if (lands[index]) begin
           entry_valid[index]   <= 1'b1;
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -63,6 +63,7 @@
   localparam logic [7:0] ADDRESS_ENERGY_DATA_LO = 8'h13;
   localparam logic [7:0] ADDRESS_ENERGY_DATA_HI = 8'h14;
   localparam logic [7:0] ADDRESS_ENERGY_STATUS  = 8'h15;
+  localparam logic [7:0] ADDRESS_PEAK_FLOOR     = 8'h16;
   localparam logic [7:0] ADDRESS_REPORT_STATUS  = 8'h20;
   localparam logic [7:0] ADDRESS_PEAK0          = 8'h21;
   localparam logic [7:0] ADDRESS_PEAK1          = 8'h22;
@@ -82,19 +83,21 @@
   localparam logic [7:0] STATUS_BUSY = 8'h04;
 
   function automatic logic address_known(input logic [7:0] address);
-    return address <= ADDRESS_ENERGY_STATUS
+    return address <= ADDRESS_PEAK_FLOOR
         || (address >= ADDRESS_REPORT_STATUS && address <= ADDRESS_IRQ_CLEAR);
   endfunction
 
   function automatic logic address_read_only(input logic [7:0] address);
     return address == ADDRESS_ID
         || address == ADDRESS_STATUS
-        || (address >= ADDRESS_ENERGY_DATA_LO && address <= ADDRESS_SEARCH_CYCLES);
+        || (address >= ADDRESS_ENERGY_DATA_LO && address <= ADDRESS_ENERGY_STATUS)
+        || (address >= ADDRESS_REPORT_STATUS && address <= ADDRESS_SEARCH_CYCLES);
   endfunction
 
   function automatic logic address_core(input logic [7:0] address);
     return address == ADDRESS_COMMAND
-        || (address >= ADDRESS_WINDOW_MASK && address <= ADDRESS_ENERGY_ADDR);
+        || (address >= ADDRESS_WINDOW_MASK && address <= ADDRESS_ENERGY_ADDR)
+        || address == ADDRESS_PEAK_FLOOR;
   endfunction
 
   // --------------------------------------------------------------------------
@@ -202,6 +205,7 @@
   logic [63:0] timing_advance;
   logic [23:0] phase_advance;
   logic [9:0]  energy_read_address;
+  logic [15:0] peak_floor;
 
   logic [63:0] energy_value;
   logic [9:0]  energy_value_address;
@@ -250,6 +254,7 @@
       ADDRESS_ENERGY_DATA_LO: register_value = energy_value[31:0];
       ADDRESS_ENERGY_DATA_HI: register_value = energy_value[63:32];
       ADDRESS_ENERGY_STATUS:  register_value = {20'd0, energy_value_address, 1'b0, energy_valid};
+      ADDRESS_PEAK_FLOOR:     register_value = {16'd0, peak_floor};
       ADDRESS_REPORT_STATUS:  register_value = {17'd0, mirror_status};
       ADDRESS_PEAK0:          register_value = {mirror_peak[0][28], 3'd0, mirror_peak[0][27:0]};
       ADDRESS_PEAK1:          register_value = {mirror_peak[1][28], 3'd0, mirror_peak[1][27:0]};
@@ -404,6 +409,7 @@
       timing_advance      <= '0;
       phase_advance       <= '0;
       energy_read_address <= '0;
+      peak_floor          <= '0;
       for (int w = 0; w < 4; w++) begin
         window_start[w] <= '0;
       end
@@ -425,6 +431,7 @@
         ADDRESS_TIMING_ADV_HI: timing_advance[63:32] <= frame_data;
         ADDRESS_PHASE_ADV:     phase_advance         <= frame_data[23:0];
         ADDRESS_ENERGY_ADDR:   energy_read_address   <= frame_data[9:0];
+        ADDRESS_PEAK_FLOOR:    peak_floor            <= frame_data[15:0];
         default:               ;
       endcase
     end
diff -ruN a/tb/ernak_mgs_tb.sv b/tb/ernak_mgs_tb.sv
--- a/tb/ernak_mgs_tb.sv
+++ b/tb/ernak_mgs_tb.sv
@@ -59,6 +59,7 @@
   localparam logic [7:0] REG_ENERGY_DATA_LO = 8'h13;
   localparam logic [7:0] REG_ENERGY_DATA_HI = 8'h14;
   localparam logic [7:0] REG_ENERGY_STATUS  = 8'h15;
+  localparam logic [7:0] REG_PEAK_FLOOR     = 8'h16;
   localparam logic [7:0] REG_REPORT_STATUS  = 8'h20;
   localparam logic [7:0] REG_PEAK0          = 8'h21;
   localparam logic [7:0] REG_STAMP0         = 8'h25;
@@ -798,7 +799,8 @@
   endfunction
 
   function automatic bit core_register(logic [7:0] address);
-    return address >= REG_COMMAND && address <= REG_ENERGY_ADDR && address != REG_STATUS;
+    return (address >= REG_COMMAND && address <= REG_ENERGY_ADDR && address != REG_STATUS)
+        || address == REG_PEAK_FLOOR;
   endfunction
 
   // Register accesses run in one process with their checks, so each call
@@ -925,7 +927,7 @@
   // ==========================================================================
 
   function automatic bit register_mapped(logic [7:0] address);
-    return address <= REG_ENERGY_STATUS || (address >= REG_REPORT_STATUS && address <= REG_IRQ_CLEAR);
+    return address <= REG_PEAK_FLOOR || (address >= REG_REPORT_STATUS && address <= REG_IRQ_CLEAR);
   endfunction
 
   function automatic bit register_read_only(logic [7:0] address);
@@ -957,6 +959,7 @@
       REG_ENERGY_SHIFT:  return 32'h0000001F;
       REG_STATE_WORDS:   return 32'h000000FF;
       REG_ENERGY_ADDR:   return 32'h000003FF;
+      REG_PEAK_FLOOR:    return 32'h0000FFFF;
       REG_DOPPLER_BASE,
       REG_DOPPLER_STEP,
       REG_TIMING_ADV_LO,
@@ -969,6 +972,7 @@
     for (int address = REG_WINDOW_MASK; address <= REG_ENERGY_ADDR; address++) begin
       expect_register(8'(address), register_reset(8'(address)), what);
     end
+    expect_register(REG_PEAK_FLOOR, register_reset(REG_PEAK_FLOOR), what);
     expect_register(REG_COMMAND, 32'h0, what);
   endtask
 
@@ -1093,7 +1097,14 @@
     return config_value;
   endfunction
 
+  // +peak_floor_zero writes PEAK_FLOOR = 0 ahead of every programmed gap, to
+  // show that an explicit 0 gives the release 1.0 results.
+  bit floor_zero_writes = 1'b0;
+
   task automatic program_config(input gap_config_t config_value);
+    if (floor_zero_writes) begin
+      write_register(REG_PEAK_FLOOR, 32'h0);
+    end
     write_register(REG_WINDOW_MASK, {28'h0, config_value.window_mask});
     write_register(REG_GAP_START, {8'h00, config_value.gap_start});
     write_register(REG_GAP_LENGTH, {8'h00, config_value.gap_length});
@@ -1313,16 +1324,19 @@
   int          model_shift;
   bit          model_fresh;
   int          model_store;
+  int          model_floor;
   bit          model_request = 1'b0;
 
   always begin
     wait (model_request);
-    search_window(model_words, model_lanes, model_base, model_step, model_shift, model_fresh, model_store);
+    search_window(model_words, model_lanes, model_base, model_step, model_shift, model_fresh, model_store,
+                  model_floor);
     model_request = 1'b0;
   end
 
   task automatic model_search(input window_t words, input int lanes, input logic [31:0] base,
-                              input logic [31:0] step, input int shift, input bit fresh, input int index);
+                              input logic [31:0] step, input int shift, input bit fresh, input int index,
+                              input int floor = 0);
     model_words   = words;
     model_lanes   = lanes;
     model_base    = base;
@@ -1330,6 +1344,7 @@
     model_shift   = shift;
     model_fresh   = fresh;
     model_store   = index;
+    model_floor   = floor;
     model_request = 1'b1;
     wait (!model_request);
   endtask
@@ -2627,13 +2642,19 @@
     end
     write_register(REG_ENERGY_ADDR, 32'hFFFFFFFF);
     expect_register(REG_ENERGY_ADDR, 32'h3FF, "ENERGY_ADDR field");
+    data = $urandom;
+    write_register(REG_PEAK_FLOOR, data);
+    expect_register(REG_PEAK_FLOOR, data & register_mask(REG_PEAK_FLOOR), "field write");
+    write_register(REG_PEAK_FLOOR, 32'hFFFFFFFF);
+    expect_register(REG_PEAK_FLOOR, register_mask(REG_PEAK_FLOOR), "all-ones write");
     write_register(REG_COMMAND, COMMAND_DISARM);
     expect_register(REG_COMMAND, 32'h0, "COMMAND is write-only");
     write_register(REG_IRQ_CLEAR, 32'h0);
     expect_register(REG_IRQ_CLEAR, 32'h0, "IRQ_CLEAR is write-only");
 
-    // Unmapped addresses and read-only registers
-    unmapped = '{8'h16, 8'h1F, 8'h2B, 8'h40, 8'h80, 8'hFF};
+    // Unmapped addresses and read-only registers. 0x16 is PEAK_FLOOR from
+    // release 1.1, so 0x17 is now the lowest unmapped address.
+    unmapped = '{8'h17, 8'h1F, 8'h2B, 8'h40, 8'h80, 8'hFF};
     for (int i = 0; i < 6; i++) begin
       ring_access(1'b0, unmapped[i], 32'h0, value, status);
       check(status == FRAME_ERR, $sformatf("read of unmapped %h answered %s", unmapped[i], status_name(status)));
@@ -2771,7 +2792,7 @@
     check(value[STATUS_WRITE_BUSY], $sformatf("STATUS %h with a write transfer in flight", value));
     expect_register(REG_GAP_START, {8'h0, config_value.gap_start}, "ring copy of a write in flight");
 
-    for (int a = REG_COMMAND; a <= REG_ENERGY_ADDR; a++) begin
+    for (int a = REG_COMMAND; a <= REG_PEAK_FLOOR; a++) begin
       address = 8'(a);
       if (core_register(address)) begin
         read_register(address, kept);
@@ -2795,6 +2816,416 @@
     gap_as_programmed(config_value, 100, 100, 1'b1, "gap after writes refused for WRITE_BUSY");
   endtask
 
+  // --------------------------------------------------------------------------
+  // peak_floor
+  // --------------------------------------------------------------------------
+
+  gap_config_t floor_config;
+  longint      floor_edges [2];
+  int          floor_windows;
+  int          floor_source;
+  peak_t       floor_reference [4];
+
+  // Every floor gap restarts the front end with a dfe reset and places window
+  // 0 at the same distance from it, so window 0 has the same stamp and words
+  // in every gap. The floors are chosen from those words after the first gap.
+  task automatic floor_gap_start(input int source, input int windows, input int shift);
+    longint strobe_edge;
+    longint start_edge;
+
+    write_register(REG_COMMAND, COMMAND_NEW_ACCUM);
+    fresh_pending     = 1'b1;
+    floor_source      = source;
+    floor_windows     = windows;
+    signal_source     = (source == 2) ? 1 : 0;
+    dfe_valid_percent = 100;
+    @(negedge dfe_clk);
+    dfe_reset_pulse(DFE_RESET_CYCLES);
+    core_wait(300);
+
+    floor_config = default_config();
+    floor_config.window_mask  = (windows == 2) ? 4'h3 : 4'h1;
+    floor_config.gain         = 3'((source == 0) ? workload_gain : (source == 1) ? energy_gain : peak_gain);
+    floor_config.energy_shift = 5'(shift);
+    strobe_edge = core_cycle + 3000;
+    start_edge  = strobe_edge + longint'(floor_config.gap_start);
+    floor_edges[0] = window_edge_for_sample(aligned_sample(start_edge + 300, 100), 100);
+    floor_edges[1] = floor_edges[0] + WINDOW_SPACING;
+    for (int w = 0; w < windows; w++) begin
+      floor_config.win_start[w] = 24'(floor_edges[w] - start_edge);
+    end
+    floor_config.gap_length = floor_config.win_start[windows - 1] + 24'(WINDOW_SPAN + 64);
+    program_config(floor_config);
+    arm_schedule();
+    start_gap(floor_config, strobe_edge, 0, 100, 100, 0);
+    expect_report_after(plan_end_edge);
+  endtask
+
+  // Report of a floor gap against the model searched with `floor`
+  task automatic floor_gap_finish(input logic [15:0] floor, input string what);
+    window_t words;
+
+    if (out_plan) begin
+      wait_restore(what);
+    end
+    wait_report(plan_end_edge + longint'(floor_windows + 1) * WINDOW_LIMIT, what);
+    read_report();
+    check_report_status(report_value((floor_windows == 2) ? 4'h3 : 4'h1, 4'h0, 4'h0, 1'b0, 1'b0, 1'b1), what);
+    for (int w = 0; w < floor_windows; w++) begin
+      captured_window(floor_source, w, floor_edges[w], words);
+      model_search(words, LANES, floor_config.doppler_base, floor_config.doppler_step,
+                   int'(floor_config.energy_shift), w == 0, 0, int'(floor));
+    end
+    fresh_pending = 1'b0;
+    check_peaks(what);
+    check_search_cycles(what);
+
+    // The floor filters the list, never the sums
+    for (int i = 0; i < 4; i++) begin
+      if (floor_reference[i].valid) begin
+        check_energy(int'(floor_reference[i].pss), int'(floor_reference[i].timing), what);
+      end
+    end
+    for (int i = 0; i < 4; i++) begin
+      check_energy($urandom_range(2, 0), $urandom_range(255, 0), what);
+    end
+    clear_irq();
+  endtask
+
+  // A ring reset returns the core shadow to its reset values, so the search
+  // settings are written again before the gap ends. NEW_ACCUM is repeated
+  // because the documents do not say whether a ring reset drops it.
+  task automatic floor_search_settings();
+    write_register(REG_DOPPLER_BASE, floor_config.doppler_base);
+    write_register(REG_DOPPLER_STEP, floor_config.doppler_step);
+    write_register(REG_ENERGY_SHIFT, {27'h0, floor_config.energy_shift});
+    write_register(REG_COMMAND, COMMAND_NEW_ACCUM);
+  endtask
+
+  task automatic run_peak_floor();
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [7:0]  status;
+    logic [15:0] partial_floor;
+    logic [15:0] high_floor;
+    logic [15:0] fourth_floor;
+    int          partial_entries;
+    int          saturated_source;
+    int          saturated_shift;
+    bit          found;
+    int          tries;
+    longint      stamp;
+
+    watchdog_cycles   = 1600000;
+    floor_zero_writes = 1'b0;
+    for (int i = 0; i < 4; i++) begin
+      floor_reference[i] = '0;
+    end
+    initial_reset(1'b0);
+    check_all_reset("peak_floor reset");
+
+    // Field, and the reset value after a ring reset and a core reset alone
+    data = $urandom | 32'h80010000;
+    write_register(REG_PEAK_FLOOR, data);
+    expect_register(REG_PEAK_FLOOR, {16'h0, data[15:0]}, "PEAK_FLOOR field");
+    write_register(REG_PEAK_FLOOR, 32'hFFFFFFFF);
+    expect_register(REG_PEAK_FLOOR, 32'h0000FFFF, "PEAK_FLOOR all-ones write");
+    ring_wait(12);
+    ring_reset_now();
+    expect_register(REG_PEAK_FLOOR, 32'h0, "PEAK_FLOOR after a ring reset alone");
+    write_register(REG_PEAK_FLOOR, {16'h0, 16'($urandom_range(65535, 1))});
+    ring_wait(12);
+    core_reset_now();
+    expect_register(REG_PEAK_FLOOR, 32'h0, "PEAK_FLOOR after a core reset alone");
+
+    // Two windows at floor 0. A floor written during either window must wait
+    // for the next search, and either write would empty this list.
+    floor_gap_start(0, 2, workload_shift);
+    wait_restore("two windows");
+    wait_for_edge(plan_end_edge + 2000);
+    read_status(value);
+    check(value[STATUS_SEARCH_ACTIVE], "two windows: no search running for the first PEAK_FLOOR write");
+    write_register(REG_PEAK_FLOOR, 32'hFFFE);
+    expect_register(REG_PEAK_FLOOR, 32'hFFFE, "PEAK_FLOOR written in the first window");
+    wait_for_edge(plan_end_edge + WINDOW_NOMINAL + 2000);
+    read_status(value);
+    check(value[STATUS_SEARCH_ACTIVE], "two windows: no search running for the second PEAK_FLOOR write");
+    write_register(REG_PEAK_FLOOR, 32'hFFFF);
+    expect_register(REG_PEAK_FLOOR, 32'hFFFF, "PEAK_FLOOR written in the second window");
+    floor_gap_finish(16'h0, "two windows, floor written in each");
+    check(peak_count == 4, "two windows: the model's list is not full");
+
+    // Floors from window 0 searched alone and afresh at the workload shift
+    stamp = longint'(report_stamps[0]);
+    model_search(window_from_stamp(0, stamp), LANES, doppler_base, doppler_step, workload_shift, 1'b1, 1);
+    floor_reference = peaks;
+    partial_entries = 3;
+    while (partial_entries > 1
+           && floor_reference[partial_entries - 1].value == floor_reference[partial_entries].value) begin
+      partial_entries--;
+    end
+    partial_floor = floor_reference[partial_entries - 1].value;
+    fourth_floor  = floor_reference[3].value;
+    high_floor    = floor_reference[0].value + 16'd1;
+    check(peak_count == 4 && partial_floor > floor_reference[partial_entries].value
+          && floor_reference[0].value != 16'hFFFF,
+          $sformatf("window 0 at stamp %0d gives no usable floors: %0d %0d %0d %0d", stamp,
+                    floor_reference[0].value, floor_reference[1].value, floor_reference[2].value,
+                    floor_reference[3].value));
+    note($sformatf("floors: %0d for %0d entries, %0d equal to the fourth, %0d above every candidate",
+                   partial_floor, partial_entries, fourth_floor, high_floor));
+
+    // Floor 65535 on a window in which one to three candidates saturate. The
+    // energy stream at its own shift saturates more and is the fallback.
+    found            = 1'b0;
+    saturated_source = 1;
+    saturated_shift  = energy_shift;
+    for (int source = 2; source >= 1 && !found; source--) begin
+      for (int shift = 16; shift >= 0; shift--) begin
+        model_search(window_from_stamp(source, stamp), LANES, doppler_base, doppler_step, shift, 1'b1, 1,
+                     32'hFFFF);
+        if (peak_count > 0) begin
+          if (peak_count < 4) begin
+            found            = 1'b1;
+            saturated_source = source;
+            saturated_shift  = shift;
+          end
+          break;
+        end
+      end
+    end
+    if (found) begin
+      note($sformatf("floor 65535 on bench stream %0d at shift %0d", saturated_source, saturated_shift));
+    end else begin
+      note("no stream gives one to three saturated candidates, so floor 65535 is checked on a full list");
+    end
+    floor_gap_start(saturated_source, 1, saturated_shift);
+    floor_gap_finish(16'hFFFF, "floor 65535 written in the last search");
+    check(peak_count > 0 && (peak_count < 4 || !found),
+          $sformatf("floor 65535: the model's list holds %0d entries", peak_count));
+    for (int i = 0; i < peak_count; i++) begin
+      check(peaks[i].value == 16'hFFFF, $sformatf("floor 65535: model entry %0d is %0d", i, peaks[i].value));
+    end
+
+    // Core reset alone: 0x16 is refused with BUSY during it, and the first
+    // access after it writes the floor, repeated until ACK
+    fork
+      begin
+        @(negedge core_clk);
+        core_reset_pulse(200.0);
+      end
+      begin
+        ring_wait(12);
+        ring_access(1'b0, REG_PEAK_FLOOR, 32'h0, value, status);
+        check(status == FRAME_BUSY, $sformatf("PEAK_FLOOR read during a core reset answered %s", status_name(status)));
+        ring_access(1'b1, REG_PEAK_FLOOR, {16'h0, partial_floor}, value, status);
+        check(status == FRAME_BUSY, $sformatf("PEAK_FLOOR write during a core reset answered %s", status_name(status)));
+      end
+    join
+    tries = 0;
+    do begin
+      ring_access(1'b1, REG_PEAK_FLOOR, {16'h0, partial_floor}, value, status);
+      tries++;
+      check(status == FRAME_ACK || status == FRAME_BUSY,
+            $sformatf("PEAK_FLOOR write after a core reset answered %s", status_name(status)));
+    end while (status != FRAME_ACK && tries < 20);
+    note($sformatf("PEAK_FLOOR write after the core reset taken at try %0d", tries));
+    expect_register(REG_PEAK_FLOOR, {16'h0, partial_floor}, "first write after a core reset");
+    wait_ready();
+    ring_wait(12);
+
+    // Writes refused for WRITE_BUSY in both orders. core_clk is held so that
+    // the first transfer cannot end.
+    wait_status(STATUS_WRITE_BUSY, 1'b0, 4, "before the held transfers");
+    @(negedge core_clk);
+    core_clock_held = 1'b1;
+    ring_access(1'b1, REG_GAP_START, 32'd64, value, status);
+    check(status == FRAME_ACK, $sformatf("GAP_START write with core_clk held answered %s", status_name(status)));
+    read_status(value);
+    check(value[STATUS_WRITE_BUSY], $sformatf("STATUS %h with a GAP_START transfer in flight", value));
+    ring_access(1'b1, REG_PEAK_FLOOR, 32'h0, value, status);
+    check(status == FRAME_BUSY,
+          $sformatf("PEAK_FLOOR write behind a transfer in flight answered %s", status_name(status)));
+    expect_register(REG_PEAK_FLOOR, {16'h0, partial_floor}, "PEAK_FLOOR after a write refused for WRITE_BUSY");
+    core_clock_held = 1'b0;
+    wait_status(STATUS_WRITE_BUSY, 1'b0, 4, "GAP_START transfer after core_clk resumed");
+
+    read_register(REG_ENERGY_SHIFT, data);
+    @(negedge core_clk);
+    core_clock_held = 1'b1;
+    ring_access(1'b1, REG_PEAK_FLOOR, {16'h0, partial_floor}, value, status);
+    check(status == FRAME_ACK, $sformatf("PEAK_FLOOR write with core_clk held answered %s", status_name(status)));
+    ring_access(1'b1, REG_ENERGY_SHIFT, ~data, value, status);
+    check(status == FRAME_BUSY,
+          $sformatf("ENERGY_SHIFT write behind a PEAK_FLOOR transfer answered %s", status_name(status)));
+    expect_register(REG_ENERGY_SHIFT, data, "ENERGY_SHIFT after a write refused for WRITE_BUSY");
+    core_clock_held = 1'b0;
+    wait_status(STATUS_WRITE_BUSY, 1'b0, 4, "PEAK_FLOOR transfer after core_clk resumed");
+    expect_register(REG_PEAK_FLOOR, {16'h0, partial_floor}, "PEAK_FLOOR after its held transfer");
+
+    floor_gap_start(0, 1, workload_shift);
+    floor_gap_finish(partial_floor, "floor written first after a core reset");
+    check(peak_count == partial_entries && peaks[partial_entries - 1].value == partial_floor,
+          $sformatf("floor %0d: the model's list holds %0d entries, expected %0d ending at the floor",
+                    partial_floor, peak_count, partial_entries));
+
+    // Ring reset alone late in the gap. The first access after it writes the
+    // floor, which the search at the gap end must use.
+    floor_gap_start(0, 1, workload_shift);
+    wait_for_edge(plan_end_edge - 1000);
+    @(negedge ring_clk);
+    #(1.0ns);
+    ring_reset_pulse(RING_RESET_CYCLES);
+    ring_wait(1);
+    ring_access(1'b1, REG_PEAK_FLOOR, {16'h0, high_floor}, value, status);
+    check(status == FRAME_ACK, $sformatf("first PEAK_FLOOR write after a ring reset answered %s", status_name(status)));
+    expect_register(REG_PEAK_FLOOR, {16'h0, high_floor}, "first write after a ring reset");
+    floor_search_settings();
+    check(core_cycle + 100 < plan_end_edge, "writes after the ring reset ended too close to the gap end");
+    floor_gap_finish(high_floor, "floor written first after a ring reset");
+    check(peak_count == 0, $sformatf("floor %0d: the model's list holds %0d entries", high_floor, peak_count));
+    for (int i = 0; i < 4; i++) begin
+      check(report_peaks[i] == 32'h0, $sformatf("floor above every candidate: PEAK%0d reads %h", i, report_peaks[i]));
+    end
+
+    // Ring reset alone during the capture with the floor left at its reset
+    // value. The search takes the floor from the shadow at its start.
+    expect_register(REG_PEAK_FLOOR, {16'h0, high_floor}, "PEAK_FLOOR before a ring reset during a gap");
+    floor_gap_start(0, 1, workload_shift);
+    wait_for_edge(plan_start_edge + 20000);
+    ring_reset_now();
+    expect_register(REG_PEAK_FLOOR, 32'h0, "PEAK_FLOOR after a ring reset during a gap");
+    floor_search_settings();
+    floor_gap_finish(16'h0, "floor after a ring reset during the gap");
+    check(peak_count == 4, "ring reset during a gap: the model's list is not full");
+
+    // A candidate equal to the floor enters as the fourth entry
+    write_register(REG_PEAK_FLOOR, {16'h0, fourth_floor});
+    floor_gap_start(0, 1, workload_shift);
+    floor_gap_finish(fourth_floor, "floor equal to the fourth entry");
+    check(peak_count == 4 && peaks[3].value == fourth_floor,
+          $sformatf("floor %0d: the model's list holds %0d entries", fourth_floor, peak_count));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // peak_floor_sweep
+  // --------------------------------------------------------------------------
+
+  // One PEAK_FLOOR write with a reset of one domain placed `offset` cycles of
+  // that domain after its first byte, timed and judged as in sweep_point.
+  // Every value written lies above every candidate of the workload window.
+  task automatic floor_sweep_point(input bit ring_domain, input int offset, output logic [7:0] status,
+                                   output logic [15:0] readback);
+    logic [15:0] written;
+    logic [31:0] value;
+    real         frame_ns;
+    real         reset_ns;
+    real         release_ns;
+    real         period;
+    bit          reset_first;
+    bit          reset_last;
+    string       name;
+
+    written = 16'hF000 | 16'($urandom_range(4095, 0));
+    period  = ring_domain ? RING_PERIOD_NS : core_period_ns;
+    name    = $sformatf("floor sweep %s %0d", ring_domain ? "ring" : "core", offset);
+
+    @(negedge ring_clk);
+    frame_ns = $realtime / 1.0ns + 40.0 * RING_PERIOD_NS;
+    reset_ns = frame_ns + real'(offset) * period + 0.3;
+    if (ring_domain) begin
+      release_ns  = reset_ns + real'(RING_RESET_CYCLES) * RING_PERIOD_NS;
+      reset_first = release_ns < frame_ns - 1.5 * RING_PERIOD_NS;
+    end else begin
+      release_ns  = reset_ns + real'(CORE_RESET_CYCLES) * core_period_ns;
+      reset_first = release_ns + 3.0 * core_period_ns + 4.0 * RING_PERIOD_NS < frame_ns + 0.5 * RING_PERIOD_NS;
+    end
+    reset_last = reset_ns > frame_ns + 18.5 * RING_PERIOD_NS;
+    fork
+      begin
+        wait_until_ns(frame_ns - RING_PERIOD_NS / 2.0);
+        ring_access(1'b1, REG_PEAK_FLOOR, {16'h0, written}, value, status);
+      end
+      begin
+        wait_until_ns(reset_ns);
+        if (ring_domain) begin
+          ring_reset_pulse(RING_RESET_CYCLES);
+        end else begin
+          core_reset_pulse(CORE_RESET_CYCLES);
+        end
+      end
+    join
+    wait_ready();
+    ring_wait(12);
+    read_register(REG_PEAK_FLOOR, value);
+    check(value[31:16] == 16'h0, $sformatf("%s: PEAK_FLOOR upper bits set: %h", name, value));
+    readback = value[15:0];
+    if (reset_first) begin
+      check(status == FRAME_ACK && readback == written,
+            $sformatf("%s: write after the reset answered %s, PEAK_FLOOR %h", name, status_name(status), readback));
+    end else if (reset_last) begin
+      check(status == FRAME_ACK && readback == 16'h0,
+            $sformatf("%s: write before the reset answered %s, PEAK_FLOOR %h", name, status_name(status), readback));
+    end else if (ring_domain) begin
+      check(readback == 16'h0, $sformatf("%s: PEAK_FLOOR %h, expected the reset value", name, readback));
+    end else begin
+      check(status == FRAME_ACK || status == FRAME_BUSY, $sformatf("%s: write answered %s", name, status_name(status)));
+      check(readback == 16'h0 || (readback == written && status == FRAME_ACK),
+            $sformatf("%s: PEAK_FLOOR %h after %s", name, readback, status_name(status)));
+    end
+    read_status(value);
+    check(!value[STATUS_WRITE_BUSY], $sformatf("%s: STATUS %h", name, value));
+  endtask
+
+  // Each sweep runs a search at the first point where an acknowledged write
+  // changes outcome: upward where the reset cleared it, downward where it
+  // was kept. The search must use exactly the value read back.
+  task automatic run_peak_floor_sweep();
+    logic [7:0]  status;
+    logic [15:0] readback;
+    int          low;
+    int          high;
+    int          offset;
+    int          outcome;
+    int          previous;
+    bit          searched;
+    string       name;
+
+    watchdog_cycles   = 1500000;
+    floor_zero_writes = 1'b0;
+    for (int i = 0; i < 4; i++) begin
+      floor_reference[i] = '0;
+    end
+    initial_reset(1'b0);
+
+    for (int downward = 0; downward < 2; downward++) begin
+      for (int ring_domain = 1; ring_domain >= 0; ring_domain--) begin
+        low      = ring_domain ? -12 : -90;
+        high     = ring_domain ? 24 : 110;
+        previous = -1;
+        searched = 1'b0;
+        for (int step = 0; step <= high - low; step++) begin
+          offset = downward ? high - step : low + step;
+          floor_sweep_point(ring_domain, offset, status, readback);
+          outcome = {status == FRAME_ACK, readback != 16'h0};
+          if (!searched && previous >= 0 && outcome != previous && status == FRAME_ACK
+              && (readback != 16'h0) == downward) begin
+            name = $sformatf("floor sweep %s %0d, PEAK_FLOOR %h", ring_domain ? "ring" : "core", offset, readback);
+            note(name);
+            floor_gap_start(0, 1, workload_shift);
+            floor_gap_finish(readback, name);
+            check(peak_count == ((readback == 16'h0) ? 4 : 0),
+                  $sformatf("%s: the model's list holds %0d entries", name, peak_count));
+            searched = 1'b1;
+          end
+          previous = outcome;
+        end
+        check(searched, $sformatf("%s sweep %s: no change of outcome was searched",
+                                  ring_domain ? "ring" : "core", downward ? "downward" : "upward"));
+      end
+    end
+  endtask
+
   initial begin : main
     core_rst_n      = 1'b0;
     dfe_rst_n       = 1'b0;
@@ -2844,20 +3275,23 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    floor_zero_writes = $test$plusargs("peak_floor_zero");
     load_data();
     check_golden();
     note($sformatf("test %s, core_clk period %0.4f ns, LANES %0d", test_name, core_period_ns, LANES));
 
     case (test_name)
-      "workload":      run_workload();
-      "energy":        run_energy();
-      "collisions":    run_collisions();
-      "resets":        run_resets();
-      "reset_traffic": run_reset_traffic();
-      "reset_sweep":   run_reset_sweep();
-      "state_port":    run_state_port();
-      "ring_frames":   run_ring_frames();
-      default:         fail($sformatf("unknown test %s", test_name));
+      "workload":         run_workload();
+      "energy":           run_energy();
+      "collisions":       run_collisions();
+      "resets":           run_resets();
+      "reset_traffic":    run_reset_traffic();
+      "reset_sweep":      run_reset_sweep();
+      "state_port":       run_state_port();
+      "ring_frames":      run_ring_frames();
+      "peak_floor":       run_peak_floor();
+      "peak_floor_sweep": run_peak_floor_sweep();
+      default:            fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
   end
diff -ruN a/tb/ernak_mgs_tb_pkg.sv b/tb/ernak_mgs_tb_pkg.sv
--- a/tb/ernak_mgs_tb_pkg.sv
+++ b/tb/ernak_mgs_tb_pkg.sv
@@ -165,7 +165,7 @@
                                         input logic [31:0] doppler_base,
                                         input logic [31:0] doppler_step,
                                         input int shift, input bit fresh,
-                                        input int index);
+                                        input int index, input int floor = 0);
     int          pair   [4][WINDOW_WORDS];
     int          sum_p  [2][WINDOW_WORDS];
     int          sum_q  [2][WINDOW_WORDS];
@@ -266,7 +266,9 @@
               word[16 * doppler +: 16] = 16'(value);
             end
             store[index][pss][tau] = word;
-            offer_peak(value, pss, tau, doppler);
+            if (value >= floor) begin
+              offer_peak(value, pss, tau, doppler);
+            end
           end
         end
       end
