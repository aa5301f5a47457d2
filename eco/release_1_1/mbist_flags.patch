Per-engine MBIST fail flags of release 1.1: RTL and bench change, applied by make to a copy

diff --git a/design.json b/design.json
index 7161946..c0dae0b 100644
--- a/design.json
+++ b/design.json
@@ -82,16 +82,16 @@
     "plusargs": [
       "+test=workload",
       "+test=random",
-      "+test=lookup",
+      "+test=lookup,window,resets",
       "+test=overflow",
-      "+test=window",
       "+test=prune",
       "+test=contexts",
       "+test=egress",
       "+test=ring",
-      "+test=resets",
       "+test=tap",
-      "+test=mbist_fault +sram_fault=u_slice2.u_accumulate.g_bank[1].g_macro[2]:90:37:1,u_lookup.g_directory[1]:19:20:0"
+      "+test=mbist_fault +sram_fault=u_slice1.u_accumulate.g_bank[0].g_macro[3]:201:5:0",
+      "+test=mbist_fault +sram_fault=u_lookup.u_job_table_b:173:58:1",
+      "+test=mbist_fault +sram_fault=u_lookup.g_directory[3]:31:45:1"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/rtl/acm_mbist_control.sv b/rtl/acm_mbist_control.sv
index e96c1af..3e465ec 100644
--- a/rtl/acm_mbist_control.sv
+++ b/rtl/acm_mbist_control.sv
@@ -7,7 +7,7 @@ module acm_mbist_control
 
   // TAP side
   input  logic                  tap_start,
-  output logic [5:0]            tap_status,
+  output logic [7:0]            tap_status,
 
   // engines
   output logic                  bist_start,
@@ -16,7 +16,8 @@ module acm_mbist_control
   input  logic [N_SLICES-1:0]   slice_done,
   input  logic [N_SLICES-1:0]   slice_fail,
   output logic                  all_done,
-  output logic                  any_fail
+  output logic                  any_fail,
+  output logic [1:0]            engine_fail
 );
 
   // The TAP start pulse lasts one TCK period, many clk periods, so a
@@ -49,6 +50,7 @@ module acm_mbist_control
   logic       done_now;
   logic [1:0] done_delay;
   logic [4:0] fail_flags;
+  logic [1:0] engine_flags;
 
   assign done_now = (&top_done) & (&slice_done);
 
@@ -56,14 +58,17 @@ module acm_mbist_control
     if (!rst_n) begin
       done_delay <= '0;
       fail_flags <= '0;
+      engine_flags <= '0;
     end else begin
       done_delay <= {done_delay[0], done_now};
       fail_flags <= {slice_fail, |top_fail};
+      engine_flags <= top_fail;
     end
   end
 
   assign all_done = done_delay[1];
   assign any_fail = |fail_flags;
-  assign tap_status = {fail_flags, done_delay[1]};
+  assign engine_fail = engine_flags;
+  assign tap_status = {engine_flags, fail_flags, done_delay[1]};
 
 endmodule
diff --git a/rtl/acm_tap.sv b/rtl/acm_tap.sv
index 8c139be..4db0c34 100644
--- a/rtl/acm_tap.sv
+++ b/rtl/acm_tap.sv
@@ -5,7 +5,7 @@ module acm_tap (
   input  logic       tms,
   input  logic       tdi,
   output logic       tdo,
-  input  logic [5:0] status,
+  input  logic [7:0] status,
   output logic       mbist_start_tck
 );
 
@@ -38,7 +38,7 @@ module acm_tap (
   logic [3:0] instruction;
   logic [3:0] ir_shift;
   logic [31:0] dr_shift;
-  logic [5:0] status_sync;
+  logic [7:0] status_sync;
   logic       tdo_next;
 
   // Synchronize TAP reset
@@ -56,8 +56,20 @@ module acm_tap (
   ) u_status_sync (
     .clk   (tck),
     .rst_n (tap_reset_n),
-    .d     (status),
-    .q     (status_sync)
+    .d     (status[5:0]),
+    .q     (status_sync[5:0])
+  );
+
+  // Synchronize the per-engine fail flags
+  // They have a synchronizer of their own, so that the first six bits keep their registers.
+  acm_sync #(
+    .WIDTH  (2),
+    .STAGES (2)
+  ) u_engine_sync (
+    .clk   (tck),
+    .rst_n (tap_reset_n),
+    .d     (status[7:6]),
+    .q     (status_sync[7:6])
   );
 
   // Next state
@@ -114,13 +126,13 @@ module acm_tap (
     end else if (state == CAPTURE_DR) begin
       case (instruction)
         IR_IDCODE:       dr_shift <= IDCODE;
-        IR_MBIST_STATUS: dr_shift <= {26'd0, status_sync};
+        IR_MBIST_STATUS: dr_shift <= {24'd0, status_sync};
         default:         dr_shift <= '0;
       endcase
     end else if (state == SHIFT_DR) begin
       case (instruction)
         IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
-        IR_MBIST_STATUS: dr_shift <= {26'd0, tdi, dr_shift[5:1]};
+        IR_MBIST_STATUS: dr_shift <= {24'd0, tdi, dr_shift[7:1]};
         default:         dr_shift <= {31'd0, tdi};
       endcase
     end
diff --git a/rtl/acm_top.sv b/rtl/acm_top.sv
index 5c1833f..3257f6e 100644
--- a/rtl/acm_top.sv
+++ b/rtl/acm_top.sv
@@ -81,6 +81,7 @@ module acm_top
   logic                            bist_start;
   logic                            bist_all_done;
   logic                            bist_any_fail;
+  logic [1:0]                      bist_engine_fail;
   logic [N_PORTS-1:0]              port_down_sampled;
   logic [N_PORTS-1:0]              port_down_slice;
   logic [DEADLINE_W-1:0]           now;
@@ -486,6 +487,7 @@ module acm_top
     .init_done      (init_done),
     .bist_done      (bist_all_done),
     .bist_fail      (bist_any_fail),
+    .bist_engine_fail (bist_engine_fail),
     .port_down      (port_down_sampled),
     .credit         (credit),
     .count_drop     (count_drop),
@@ -511,7 +513,7 @@ module acm_top
 
   // Memory test
   logic                 tap_start;
-  logic [5:0]           tap_status;
+  logic [7:0]           tap_status;
   logic [1:0]           top_bist_done;
   logic [1:0]           top_bist_fail;
   logic [N_SLICES-1:0]  slice_bist_done;
@@ -551,7 +553,8 @@ module acm_top
     .slice_done (slice_bist_done),
     .slice_fail (slice_bist_fail),
     .all_done   (bist_all_done),
-    .any_fail   (bist_any_fail)
+    .any_fail   (bist_any_fail),
+    .engine_fail (bist_engine_fail)
   );
 
   acm_mbist #(
diff --git a/rtl/acm_top_registers.sv b/rtl/acm_top_registers.sv
index a27b855..acefd96 100644
--- a/rtl/acm_top_registers.sv
+++ b/rtl/acm_top_registers.sv
@@ -17,6 +17,7 @@ module acm_top_registers
   input  logic                       init_done,
   input  logic                       bist_done,
   input  logic                       bist_fail,
+  input  logic [1:0]                 bist_engine_fail,
   input  logic [N_PORTS-1:0]         port_down,
   input  logic [N_PORTS-1:0][7:0]    credit,
 
@@ -180,7 +181,7 @@ module acm_top_registers
     read_value = '0;
     case (reg_addr)
       ADDR_ID:          read_value = ID_VALUE;
-      ADDR_STATUS:      read_value = {29'd0, bist_fail, bist_done, init_done};
+      ADDR_STATUS:      read_value = {27'd0, bist_engine_fail, bist_fail, bist_done, init_done};
       ADDR_TICK_PERIOD: read_value = {16'd0, tick_period};
       ADDR_DROP:        read_value = drop_count;
       ADDR_STALE:       read_value = stale_count;
diff --git a/tb/acm_tb.sv b/tb/acm_tb.sv
index 93cfa5f..bc55562 100644
--- a/tb/acm_tb.sv
+++ b/tb/acm_tb.sv
@@ -188,6 +188,7 @@ module acm_tb;
   real period_ns;
   longint cycle;
   longint watchdog_cycles;
+  longint test_start_cycle;
   int next_packet_id;
   int checks_passed;
   bit failed;
@@ -249,7 +250,7 @@ module acm_tb;
   // Report a failure and stop
   function automatic void fail(string reason);
     failed = 1'b1;
-    $display("BENCH FAIL %s", reason);
+    $display("BENCH FAIL test %s: %s", test_name, reason);
     $error("%s", reason);
     $finish;
   endfunction
@@ -306,8 +307,8 @@ module acm_tb;
     cycle <= cycle + 1;
     if (model != null)
       model.now = cycle;
-    if (watchdog_cycles > 0 && cycle > watchdog_cycles)
-      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
+    if (watchdog_cycles > 0 && cycle - test_start_cycle > watchdog_cycles)
+      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle - test_start_cycle));
   end
 
   // Ingress stream drivers
@@ -2592,6 +2593,7 @@ module acm_tb;
     bit [3:0] slice_done;
     bit [31:0] value;
     longint ready_cycle;
+    bit [5:0] status_short;
 
     tap_idle(2);
     tap_check_idcode("TAP after power-on");
@@ -2652,7 +2654,24 @@ module acm_tb;
     if (captured[5:1] !== 5'd0)
       fail($sformatf("mbist: status %06b, a memory failed", captured[5:0]));
     $display("mbist: done after %0d status polls, TAP reset during the run", polls);
-    expect_register(0, TOP_STATUS, 32'h2, 32'h6, "STATUS bist_done and no bist_fail");
+
+    // Read all 8 status bits after the 6-bit polls
+    status_short = captured[5:0];
+    tap_shift_dr(8, 64'd0, captured);
+    $display("mbist: MBIST_STATUS %08b in 8 bits, %06b in 6", captured[7:0], status_short);
+    if (captured[5:0] !== status_short)
+      fail($sformatf("mbist: 8-bit MBIST_STATUS %08b differs in its low bits from the 6-bit read %06b",
+                     captured[7:0], status_short));
+    if (captured[7:6] !== 2'b00)
+      fail($sformatf("mbist: MBIST_STATUS %08b, job-table or directory engine failed", captured[7:0]));
+
+    // Check the register length with a pattern shifted through
+    tap_shift_dr(16, 64'h00000000000000a6, captured);
+    if (captured[15:8] !== 8'ha6)
+      fail($sformatf("mbist: 16 bits through MBIST_STATUS return %04h, expected a6 after 8 status bits",
+                     captured[15:0]));
+    pass("mbist: MBIST_STATUS is 8 bits, the 6-bit read of release 1.0 gives the same low bits");
+    expect_register(0, TOP_STATUS, 32'h2, 32'hfffffffe, "STATUS bist_done, no fail flag, bits 31..5 zero");
     for (int s = 1; s <= 4; s++)
       expect_register(s, SLICE_STATUS, 32'h1, 32'h3, $sformatf("slice %0d STATUS bist_done", s - 1));
     pass("mbist: March C- on all 38 SRAMs passes, a TAP reset does not stop it");
@@ -2706,13 +2725,13 @@ module acm_tb;
     tap_shift_ir(IR_MBIST_STATUS, captured_ir);
     polls = 0;
     do begin
-      tap_shift_dr(6, 64'd0, captured);
+      tap_shift_dr(8, 64'd0, captured);
       polls++;
       if (polls > 400)
         fail("mbist: second run not done after 400 status polls");
     end while (!captured[0]);
-    if (captured[5:1] !== 5'd0)
-      fail($sformatf("mbist: status %06b after the second run", captured[5:0]));
+    if (captured[7:1] !== 7'd0)
+      fail($sformatf("mbist: status %08b after the second run", captured[7:0]));
     wait_engine_ready("after second MBIST");
     wait_cycles(2);
     if (ready_cycle < 0)
@@ -2732,7 +2751,7 @@ module acm_tb;
     wait_cycles(8);
     rst_n <= 1'b1;
     wait_engine_ready("core reset after MBIST");
-    expect_register(0, TOP_STATUS, 32'h1, 32'h7, "STATUS bist_done and bist_fail cleared by core reset");
+    expect_register(0, TOP_STATUS, 32'h1, 32'hffffffff, "STATUS bist_done and fail flags cleared by core reset");
     for (int s = 1; s <= 4; s++)
       expect_register(s, SLICE_STATUS, 0, 32'h3, $sformatf("slice %0d STATUS bist_done cleared by core reset", s - 1));
     pass("mbist: a core reset clears bist_done on the top and every slice");
@@ -2740,7 +2759,7 @@ module acm_tb;
 
   // MBIST with stuck bits planted in the SRAM models
 
-  task automatic run_mbist(string label, output bit [5:0] status);
+  task automatic run_mbist(string label, output bit [7:0] status);
     bit [3:0] captured_ir;
     bit [63:0] captured;
     int polls;
@@ -2762,50 +2781,185 @@ module acm_tb;
     tap_shift_ir(IR_MBIST_STATUS, captured_ir);
     polls = 0;
     do begin
-      tap_shift_dr(6, 64'd0, captured);
+      tap_shift_dr(8, 64'd0, captured);
       polls++;
       if (polls > 400)
         fail($sformatf("%s: MBIST not done after 400 status polls", label));
     end while (!captured[0]);
-    status = captured[5:0];
-    $display("%s: MBIST done after %0d status polls, status %06b", label, polls, status);
+    status = captured[7:0];
+    $display("%s: MBIST done after %0d status polls, status %08b", label, polls, status);
   endtask
 
+  function automatic string mbist_status_bit(int index);
+    case (index)
+      0: return "done";
+      1: return "top fail";
+      6: return "job-table fail";
+      7: return "directory fail";
+      default: return $sformatf("slice %0d fail", index - 2);
+    endcase
+  endfunction
+
+  // Expected MBIST result of the +sram_fault list
+  // Each entry is PATH:ADDR:BIT:VALUE, and PATH (relative to the top) decides which engine must fail.
+  // A path that fits no engine, or a stuck bit outside its SRAM, stops the test, because the
+  // expectation would then be a guess.
+  function automatic void sram_fault_expectation(output bit [3:0] slice_fail, output bit job_fail,
+                                                 output bit directory_fail);
+    string list;
+    string entry;
+    string path;
+    string values;
+    string owner;
+    int start;
+    int colon;
+    int word;
+    int bit_index;
+    int level;
+    int depth;
+    int width;
+    byte digit;
+
+    slice_fail = 4'h0;
+    job_fail = 1'b0;
+    directory_fail = 1'b0;
+    if (!$value$plusargs("sram_fault=%s", list)) begin
+      $display("mbist_fault: no +sram_fault given, every SRAM model is whole");
+      return;
+    end
+
+    // Split the list at commas
+    list = {list, ","};
+    start = 0;
+    for (int i = 0; i < list.len(); i++) begin
+      if (list[i] != ",")
+        continue;
+      entry = list.substr(start, i - 1);
+      start = i + 1;
+
+      // Read the path and the three numbers
+      colon = -1;
+      for (int k = 0; k < entry.len() && colon < 0; k++)
+        if (entry[k] == ":")
+          colon = k;
+      if (colon <= 0) begin
+        fail($sformatf("mbist_fault: +sram_fault entry \"%s\" is not PATH:ADDR:BIT:VALUE", entry));
+        return;
+      end
+      path = entry.substr(0, colon - 1);
+      values = entry.substr(colon + 1, entry.len() - 1);
+      if ($sscanf(values, "%d:%d:%d", word, bit_index, level) != 3
+          || values != $sformatf("%0d:%0d:%0d", word, bit_index, level)) begin
+        fail($sformatf("mbist_fault: +sram_fault entry \"%s\" is not PATH:ADDR:BIT:VALUE", entry));
+        return;
+      end
+
+      // Name the engine that tests the SRAM
+      if (path.len() >= 9 && path.substr(0, 6) == "u_slice" && path[8] == ".") begin
+        digit = path[7];
+        if (digit < "0" || digit > "3") begin
+          fail($sformatf("mbist_fault: +sram_fault path %s names no slice 0 to 3", path));
+          return;
+        end
+        slice_fail[digit - "0"] = 1'b1;
+        owner = $sformatf("slice %0d", digit - "0");
+        depth = 256;
+        width = 64;
+      end else if (path.len() >= 21 && path.substr(0, 20) == "u_lookup.u_job_table_") begin
+        job_fail = 1'b1;
+        owner = "the job-table engine";
+        depth = 256;
+        width = 64;
+      end else if (path.len() >= 20 && path.substr(0, 19) == "u_lookup.g_directory") begin
+        directory_fail = 1'b1;
+        owner = "the directory engine";
+        depth = 32;
+        width = 46;
+      end else begin
+        fail($sformatf("mbist_fault: cannot tell which MBIST engine tests +sram_fault path %s", path));
+        return;
+      end
+
+      // Keep the stuck bit inside the SRAM
+      if (word < 0 || word >= depth || bit_index < 0 || bit_index >= width || level < 0 || level > 1) begin
+        fail($sformatf("mbist_fault: +sram_fault entry \"%s\" is outside a %0dx%0d SRAM or not stuck at 0 or 1",
+                       entry, depth, width));
+        return;
+      end
+      $display("mbist_fault: %s word %0d bit %0d stuck at %0d, expected to fail %s", path, word, bit_index, level,
+               owner);
+    end
+  endfunction
+
   task automatic test_mbist_fault();
-    bit [5:0] status;
-    bit [5:0] expected;
+    bit [3:0] slice_fail;
+    bit job_fail;
+    bit directory_fail;
+    bit any_fail;
+    bit [7:0] status;
+    bit [7:0] expected;
     bit [31:0] value;
+    bit [31:0] expected_status;
+    bit [3:0] captured_ir;
+    bit [63:0] captured;
+    string misses;
 
-    // The run's +sram_fault holds a bit of one SRAM of slice 2 and one of the top's directory
-    expected = {4'b0100, 1'b1, 1'b1};
-    if (!$test$plusargs("sram_fault="))
-      $display("mbist_fault: no +sram_fault given, every SRAM model is whole");
+    // Derive the expected status from the fault list
+    sram_fault_expectation(slice_fail, job_fail, directory_fail);
+    any_fail = job_fail || directory_fail || (|slice_fail);
+    expected = {directory_fail, job_fail, slice_fail, job_fail || directory_fail, 1'b1};
+    expected_status = {27'd0, directory_fail, job_fail, any_fail, 1'b1, 1'b1};
+    $display("mbist_fault: expecting MBIST_STATUS %08b and top STATUS %08h once INIT is done", expected,
+             expected_status);
 
     // Run March C- and read the status through the TAP
     tap_reset_by_tms();
     run_mbist("mbist_fault", status);
-    if (status[1] !== expected[1])
-      fail($sformatf("mbist_fault: top fail %0d, expected %0d", status[1], expected[1]));
-    for (int s = 0; s < 4; s++)
-      if (status[2 + s] !== expected[2 + s])
-        fail($sformatf("mbist_fault: slice %0d fail %0d, expected %0d", s, status[2 + s], expected[2 + s]));
-    pass("mbist_fault: MBIST_STATUS names the top and slice 2 as failed and the other slices as passed");
+    misses = "";
+    for (int b = 0; b < 8; b++)
+      if (status[b] !== expected[b])
+        misses = {misses, $sformatf(", %s %0d (expected %0d)", mbist_status_bit(b), status[b], expected[b])};
+    if (misses != "")
+      fail($sformatf("mbist_fault: MBIST_STATUS %08b, expected %08b%s", status, expected, misses));
+    pass($sformatf("mbist_fault: MBIST_STATUS %08b matches the fault list in all 8 bits", status));
+
+    // Shift only the six bits of release 1.0
+    tap_shift_dr(6, 64'd0, captured);
+    if (captured[5:0] !== status[5:0])
+      fail($sformatf("mbist_fault: a 6-bit MBIST_STATUS read gives %06b, the 8-bit read %06b in its low bits",
+                     captured[5:0], status[5:0]));
+    pass($sformatf("mbist_fault: a 6-bit MBIST_STATUS read gives the same %06b", captured[5:0]));
+
+    // Wait for INIT after the run
+    wait_engine_ready("after MBIST with faults");
+    pass("mbist_fault: the engine is ready again after MBIST");
 
     // Read the same result from the registers
     ring_read(0, TOP_STATUS, value);
-    if (value[2:1] !== 2'b11)
-      fail($sformatf("mbist_fault: top STATUS %08h, expected bist_done and bist_fail", value));
+    $display("mbist_fault: top STATUS %08h", value);
+    misses = "";
+    if (value[0] !== 1'b1)
+      misses = {misses, ", init_done 0"};
+    if (value[1] !== 1'b1)
+      misses = {misses, ", bist_done 0"};
+    if (value[2] !== any_fail)
+      misses = {misses, $sformatf(", bist_fail %0d", value[2])};
+    if (value[3] !== job_fail)
+      misses = {misses, $sformatf(", job-table fail %0d", value[3])};
+    if (value[4] !== directory_fail)
+      misses = {misses, $sformatf(", directory fail %0d", value[4])};
+    if (value[31:5] !== 27'd0)
+      misses = {misses, $sformatf(", bits 31..5 %07h", value[31:5])};
+    if (misses != "")
+      fail($sformatf("mbist_fault: top STATUS %08h, expected %08h%s", value, expected_status, misses));
     for (int s = 0; s < 4; s++) begin
       ring_read(s + 1, SLICE_STATUS, value);
-      if (value[1:0] !== {expected[2 + s], 1'b1})
+      $display("mbist_fault: slice %0d STATUS %08h", s, value);
+      if (value[1:0] !== {slice_fail[s], 1'b1})
         fail($sformatf("mbist_fault: slice %0d STATUS %08h, expected bist_done with bist_fail %0d", s, value,
-                       expected[2 + s]));
+                       slice_fail[s]));
     end
     pass("mbist_fault: the top and slice STATUS registers give the same result");
-
-    // Wait for INIT after the failed run
-    wait_engine_ready("after MBIST with faults");
-    pass("mbist_fault: the engine is ready again after a failed MBIST");
   endtask
 
   // Test processes
@@ -2816,117 +2970,164 @@ module acm_tb;
   bit test_ended = 1'b0;
 
   initial begin : run_workload
-    wait (test_started);
-    if (test_name == "workload") begin
-      test_workload();
-      test_ended = 1'b1;
+    forever begin
+      wait (test_started);
+      if (test_name == "workload") begin
+        test_workload();
+        test_ended = 1'b1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin : run_random
-    wait (test_started);
-    if (test_name == "random") begin
-      test_random();
-      test_ended = 1'b1;
+    forever begin
+      wait (test_started);
+      if (test_name == "random") begin
+        test_random();
+        test_ended = 1'b1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin : run_lookup
-    wait (test_started);
-    if (test_name == "lookup") begin
-      test_lookup();
-      test_ended = 1'b1;
+    forever begin
+      wait (test_started);
+      if (test_name == "lookup") begin
+        test_lookup();
+        test_ended = 1'b1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin : run_overflow
-    wait (test_started);
-    if (test_name == "overflow") begin
-      test_overflow();
-      test_ended = 1'b1;
+    forever begin
+      wait (test_started);
+      if (test_name == "overflow") begin
+        test_overflow();
+        test_ended = 1'b1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin : run_window
-    wait (test_started);
-    if (test_name == "window") begin
-      test_window();
-      test_ended = 1'b1;
+    forever begin
+      wait (test_started);
+      if (test_name == "window") begin
+        test_window();
+        test_ended = 1'b1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin : run_prune
-    wait (test_started);
-    if (test_name == "prune") begin
-      test_prune();
-      test_ended = 1'b1;
+    forever begin
+      wait (test_started);
+      if (test_name == "prune") begin
+        test_prune();
+        test_ended = 1'b1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin : run_contexts
-    wait (test_started);
-    if (test_name == "contexts") begin
-      test_contexts();
-      test_ended = 1'b1;
+    forever begin
+      wait (test_started);
+      if (test_name == "contexts") begin
+        test_contexts();
+        test_ended = 1'b1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin : run_egress
-    wait (test_started);
-    if (test_name == "egress") begin
-      test_egress();
-      test_ended = 1'b1;
+    forever begin
+      wait (test_started);
+      if (test_name == "egress") begin
+        test_egress();
+        test_ended = 1'b1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin : run_ring
-    wait (test_started);
-    if (test_name == "ring") begin
-      test_ring();
-      test_ended = 1'b1;
+    forever begin
+      wait (test_started);
+      if (test_name == "ring") begin
+        test_ring();
+        test_ended = 1'b1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin : run_resets
-    wait (test_started);
-    if (test_name == "resets") begin
-      test_resets();
-      test_ended = 1'b1;
+    forever begin
+      wait (test_started);
+      if (test_name == "resets") begin
+        test_resets();
+        test_ended = 1'b1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin : run_tap
-    wait (test_started);
-    if (test_name == "tap") begin
-      test_tap();
-      test_ended = 1'b1;
+    forever begin
+      wait (test_started);
+      if (test_name == "tap") begin
+        test_tap();
+        test_ended = 1'b1;
+      end
+      wait (!test_started);
     end
   end
 
   initial begin : run_mbist_fault
-    wait (test_started);
-    if (test_name == "mbist_fault") begin
-      test_mbist_fault();
-      test_ended = 1'b1;
+    forever begin
+      wait (test_started);
+      if (test_name == "mbist_fault") begin
+        test_mbist_fault();
+        test_ended = 1'b1;
+      end
+      wait (!test_started);
     end
   end
 
   // Test selection
-  initial begin : main
-    test_name = "workload";
-    seed = 1;
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    trace = $test$plusargs("trace");
+  // +test= takes one test or a comma-separated list, run in order in one simulation.
+  string test_list[$];
+
+  function automatic void split_tests(string text);
+    int start;
+    text = {text, ","};
+    start = 0;
+    for (int i = 0; i < text.len(); i++)
+      if (text[i] == ",") begin
+        test_list.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  // Give the next test a fresh model and the bench's starting state
+  // The random source is reseeded, so a test in a list draws the same stimulus as when it runs alone.
+  function automatic void clear_bench_state();
     random = new(64'(seed) * 64'd1000003 + 64'd17);
     model = new();
-    failed = 1'b0;
+    workload = null;
+    traffic = null;
     checks_passed = 0;
     measuring = 1'b0;
     measured_beats = 0;
     ingress_beats = 0;
     egress_auto_credit = 1'b0;
-    ring_sending = 1'b0;
     credits_returned = 0;
     next_packet_id = 0;
     core_reset_count = 0;
@@ -2934,26 +3135,81 @@ module acm_tb;
     ring_out_ready_percent = 100;
     drivers_paused = 1'b0;
     source_mode = SOURCE_QUEUE;
+    egress_log.delete();
     for (int p = 0; p < 32; p++)
       last_beat_of_port[p] = -1000;
-    case (test_name)
-      "workload": watchdog_cycles = 200000;
-      "random": watchdog_cycles = 150000;
-      default: watchdog_cycles = 120000;
-    endcase
-    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
+  endfunction
+
+  // Wait for the test's packets, credits and ring frames
+  // A test of a list must end idle. One that leaves work behind fails here, before the reset
+  // for the next test could hide it.
+  task automatic settle_bench();
+    string label;
+    label = $sformatf("end of test %s", test_name);
+    $display("%s: waiting for idle streams, credits and ring", label);
+    if (source_mode != SOURCE_QUEUE || drivers_paused)
+      fail($sformatf("%s: stream drivers left on generated traffic or paused", label));
+    wait_streams(4000);
+    wait_credits();
+    ring_flush();
+    wait_cycles(16);
+    if (egress_count[0] != 0 || egress_count[1] != 0 || egress_count[2] != 0 || egress_count[3] != 0)
+      fail($sformatf("%s: a chunk is still leaving on egress", label));
+    check_known(label);
+  endtask
+
+  initial begin : main
+    string tests;
+    tests = "workload";
+    seed = 1;
+    void'($value$plusargs("test=%s", tests));
+    void'($value$plusargs("seed=%d", seed));
+    trace = $test$plusargs("trace");
+    split_tests(tests);
+    test_name = tests;
+    failed = 1'b0;
+    ring_sending = 1'b0;
+    test_start_cycle = 0;
+    watchdog_cycles = 0;
+    clear_bench_state();
+
+    // Check every name before the first test starts
+    foreach (test_list[i])
+      if (!(test_list[i] inside {"workload", "random", "lookup", "overflow", "window", "prune", "contexts", "egress",
+                                 "ring", "resets", "tap", "mbist_fault"}))
+        fail($sformatf("unknown test \"%s\" in +test=%s", test_list[i], tests));
     start_bench();
-    power_on();
-    case (test_name)
-      "workload", "random", "lookup", "overflow", "window", "prune", "contexts", "egress", "ring", "resets",
-        "tap", "mbist_fault": begin
-        test_started = 1'b1;
-        wait (test_ended);
-      end
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
-    $display("test %s: %0d checks passed, %0d chunks checked, %0d cycles", test_name, checks_passed,
-             model.chunks_checked, cycle);
+
+    foreach (test_list[i]) begin
+      if (i > 0)
+        clear_bench_state();
+      test_name = test_list[i];
+      test_start_cycle = cycle;
+      case (test_name)
+        "workload": watchdog_cycles = 200000;
+        "random": watchdog_cycles = 150000;
+        default: watchdog_cycles = 120000;
+      endcase
+      $display("test %s starts (%0d of %0d) at cycle %0d, seed %0d, period %0.3f ns", test_name, i + 1,
+               test_list.size(), cycle, seed, period_ns);
+
+      // Reset the engine through every reset port
+      power_on();
+
+      // Run the test
+      test_ended = 1'b0;
+      test_started = 1'b1;
+      wait (test_ended);
+      test_started = 1'b0;
+      $display("test %s: %0d checks passed, %0d chunks checked, %0d cycles", test_name, checks_passed,
+               model.chunks_checked, cycle - test_start_cycle);
+      if (i < test_list.size() - 1)
+        settle_bench();
+      $display("test %s passed", test_name);
+    end
+
+    if (test_list.size() > 1)
+      $display("tests %s: all %0d passed in %0d cycles", tests, test_list.size(), cycle);
     $display("FIGURE cycles %0d", cycle);
     if (!failed)
       $display("BENCH PASS");
