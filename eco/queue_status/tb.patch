diff -u a/tb/krg_top_tb.sv b/tb/krg_top_tb.sv
--- a/tb/krg_top_tb.sv
+++ b/tb/krg_top_tb.sv
@@ -25,9 +25,9 @@
   localparam bit [11:0] PRIME_VALID = 12'h038;
   localparam bit [11:0] SEED_STAGE = 12'h040;
   localparam bit [11:0] PRIME = 12'h100;
-  // Revision field of ID: base layers 2, metal 0 (release 1.0 read 0x4B524701)
+  // Revision field of ID: base layers 2, metal 1 (release 1.1 read 0x4B524702)
   localparam bit [3:0] BASE_REVISION = 4'd2;
-  localparam bit [3:0] METAL_REVISION = 4'd0;
+  localparam bit [3:0] METAL_REVISION = 4'd1;
   localparam bit [31:0] ID_VALUE = {24'h4B_5247, METAL_REVISION, BASE_REVISION};
 
   localparam int WATCHDOG_CYCLES = 5000;
@@ -348,6 +348,24 @@
   int fair_waits [4][4];
   longint fair_gaps_checked = 0;
 
+  // Queue room and the STATUS[3] it gives. The bench takes the room from job_ready outside reset.
+  // The reset sets the flag from its second cycle on, so the first cycle of a reset shows the last
+  // value, which the bench knows only while the test holds the queue still.
+  bit queue_frozen = 1'b0;
+  bit queue_full = 1'b0;
+  bit queue_full_known = 1'b0;
+  longint full_rise_cycle = -100;
+  longint full_fall_cycle = -100;
+  longint held_start_cycle = -100;
+  longint status_capture_cycle = -1;
+  bit status_full_expected;
+  bit status_full_checked;
+  int status_capture_phase;
+  bit [2:0] full_rise_offsets = '0;
+  bit [2:0] full_fall_offsets = '0;
+  bit [3:0] reset_phases_read = '0;
+  longint full_reads = 0;
+
   // Latency probe
   bit latency_probe = 1'b0;
   int latency_lane = 0;
@@ -389,6 +407,7 @@
         finish_run();
       end
     end
+    predict_queue_full(held);
     if (!held && core_was_held) begin
       core_free_cycle = core_cycle;
     end
@@ -402,6 +421,37 @@
     core_sync = {core_sync[1:0], core_rst_n};
   endfunction
 
+  // Phases of a capture around a core reset: 1 first held cycle, 2 later held cycles, 3 first free cycle
+  function automatic void predict_queue_full(bit held);
+    bit full = queue_full;
+    bit known = 1'b0;
+    int phase = 0;
+    if (!held) begin
+      full = job_ready !== 1'b1;
+      known = checks_on && !$isunknown(job_ready);
+      if (core_was_held) phase = 3;
+    end else if (!core_was_held) begin
+      known = queue_full_known && queue_frozen;
+      held_start_cycle = core_cycle;
+      phase = 1;
+    end else begin
+      full = 1'b0;
+      known = checks_on;
+      phase = 2;
+    end
+    if (!held && !core_was_held && known && queue_full_known) begin
+      if (full && !queue_full) full_rise_cycle = core_cycle;
+      if (!full && queue_full) full_fall_cycle = core_cycle;
+    end
+    queue_full = full;
+    queue_full_known = known;
+    if (core_cycle == status_capture_cycle) begin
+      status_full_expected = full;
+      status_full_checked = known;
+      status_capture_phase = phase;
+    end
+  endfunction
+
   function automatic void check_core_outputs(bit held);
     if ($isunknown({noc_ready, job_ready, mac_valid}))
       fail("core ready or valid output unknown");
@@ -736,7 +786,7 @@
       value[15:0] = {8'(region), 4'd4, 4'(cores)};
       mask[15:0] = '1;
     end else if (address == STATUS) begin
-      mask[31:3] = '1;
+      mask[31:4] = '1;
     end else if (address == SEED_INDEX) begin
       value[5:0] = seed_index;
       mask[5:0] = '1;
@@ -868,6 +918,11 @@
         axi_handshake_cycle[read_current.ticket] = core_cycle;
         axi_handshake_beats[read_current.ticket] = good_beats;
         expected_read(read_current.address, read_expected, read_mask, read_expected_response);
+        // The slave loads the read data at the next axi_clk edge, two core cycles on
+        if (read_current.address == STATUS) begin
+          status_capture_cycle = core_cycle + 2;
+          status_full_checked = 1'b0;
+        end
       end
     end else if (read_state == 2 && axi_rvalid === 1'b1 && axi_rready) begin
       complete_read(axi_rdata, axi_rresp);
@@ -894,10 +949,26 @@
         end
       end
     end
+    if (address == STATUS && status_full_checked) check_queue_full(data);
     axi_read_data[read_current.ticket] = data;
     axi_response[read_current.ticket] = rresp;
   endfunction
 
+  function automatic void check_queue_full(bit [31:0] data);
+    longint rise_offset = status_capture_cycle - full_rise_cycle;
+    longint fall_offset = status_capture_cycle - full_fall_cycle;
+    if (data[3] != status_full_expected)
+      fail($sformatf("STATUS reads %h, queue full expected %0d in core cycle %0d", data, status_full_expected,
+                     status_capture_cycle));
+    if (data[3]) full_reads++;
+    if (rise_offset >= -1 && rise_offset <= 1) full_rise_offsets[rise_offset + 1] = 1'b1;
+    if (fall_offset >= -1 && fall_offset <= 1) full_fall_offsets[fall_offset + 1] = 1'b1;
+    if (queue_frozen) begin
+      if (status_capture_cycle == held_start_cycle - 1) reset_phases_read[0] = 1'b1;
+      if (status_capture_phase > 0) reset_phases_read[status_capture_phase] = 1'b1;
+    end
+  endfunction
+
   function automatic void drive_axi();
     if (write_state == 0 && write_requests.size() > 0 && write_requests[0].start_cycle <= core_cycle) begin
       write_current = write_requests.pop_front();
@@ -1376,6 +1447,96 @@
     expect_register(ERROR, 1, "ERROR after bad jobs on every slot");
   endtask
 
+  // STATUS read back to back, a few cycles apart so that the reads meet every phase of the queue
+  bit status_polling = 1'b0;
+  bit status_poll_running = 1'b0;
+
+  task automatic poll_status();
+    bit [31:0] value;
+    status_poll_running = 1'b1;
+    while (status_polling) begin
+      axi_read(STATUS, value);
+      wait_cycles(random_range(0, 3));
+    end
+    status_poll_running = 1'b0;
+  endtask
+
+  task automatic start_status_polling();
+    status_polling = 1'b1;
+    fork
+      poll_status();
+    join_none
+  endtask
+
+  task automatic stop_status_polling();
+    status_polling = 1'b0;
+    while (status_poll_running) @(posedge core_clk);
+  endtask
+
+  // Fill the queue behind slots that cannot finish: mac_ready stays low, so no job of 256
+  // coefficients ends and no slot takes another. Returns once no job was taken for 200 cycles and
+  // DISPATCHED stood still.
+  task automatic fill_queue(int jobs);
+    int unsigned accepted;
+    bit [31:0] first;
+    bit [31:0] second;
+    program_seeds(4);
+    set_ready(1, 0);
+    for (int k = 0; k < jobs; k++) plan(k % 4, k % 256, 0, 256);
+    do begin
+      accepted = jobs_accepted;
+      wait_cycles(200);
+    end while (jobs_accepted != accepted);
+    axi_read(DISPATCHED, first);
+    wait_cycles(100);
+    axi_read(DISPATCHED, second);
+    if (first != second || jobs_accepted != accepted) fail("the queue did not stand still behind the stalled slots");
+    if (!queue_full) fail("job_ready stayed high behind the stalled slots");
+    if (jobs_accepted - second < 128)
+      fail($sformatf("job_ready fell with %0d jobs past dispatch, the queue holds 128", jobs_accepted - second));
+    $display("queue full: %0d jobs taken, %0d dispatched", jobs_accepted, second);
+  endtask
+
+  task automatic run_queue_full();
+    int trials = 12;
+    program_prime(0, 32'h8000_000B);
+    start_status_polling();
+    fill_queue(8 * cores + 200);
+    if (!queue_full || full_reads == 0) fail("STATUS never read a full queue");
+
+    // One read in each cycle around a core reset of the full queue
+    stop_status_polling();
+    for (int trial = 0; trial < trials; trial++) begin
+      int ticket;
+      queue_frozen = 1'b1;
+      wait_cycles(trial % 2);
+      ticket = start_read(STATUS, core_cycle + 4);
+      wait_cycles(trial / 2);
+      fork
+        pulse_core_reset(4);
+      join_none
+      wait_ticket(ticket);
+      wait_core_free();
+      queue_frozen = 1'b0;
+      wait_cycles(8);
+      if (trial < trials - 1) fill_queue(8 * cores + 200);
+    end
+    if (reset_phases_read != 4'b1111)
+      fail($sformatf("reads around the reset met phases %b, not every one of the four", reset_phases_read));
+
+    // Room comes and goes as the slots finish, then the queue drains
+    start_status_polling();
+    fill_queue(8 * cores + 200);
+    set_ready(0);
+    for (int k = 0; k < 400; k++) plan(k % 4, k % 256, 0, 16);
+    wait_idle();
+    stop_status_polling();
+    $display("STATUS[3] checked against job_ready: rise offsets %b, fall offsets %b, %0d full reads",
+             full_rise_offsets, full_fall_offsets, full_reads);
+    if (full_rise_offsets != 3'b111 || full_fall_offsets != 3'b111)
+      fail("reads missed a cycle next to a rise or fall of STATUS[3]");
+  endtask
+
   task automatic run_random_ready();
     program_seeds(4);
     program_prime(0, 32'h3FFC_0001);
@@ -1651,6 +1812,7 @@
       "reset_core": run_reset_core();
       "reset_axi": run_reset_axi();
       "reset_both": run_reset_both();
+      "queue_full": run_queue_full();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     drain_check();
