diff --git a/model/core.py b/model/core.py
index e2984d1..8cb5ac1 100644
--- a/model/core.py
+++ b/model/core.py
@@ -212,7 +212,7 @@ class Demapper:
         return {
             SLOT: self.slot | (self.slot_loaded << 8) | (pending << 9),
             STATUS: flags | (self.overflow_flag << 4) | (self.sequence_flag << 5),
-            SEQ_ERRORS: self.sequence_errors & 0xFFFF,
+            SEQ_ERRORS: min(self.sequence_errors, 0xFFFF),
             DROPS: 0,
             NOISE_LOG: sum(value << (8 * c) for c, value in enumerate(self.noise_log)),
         }
diff --git a/rtl/llr_buffer.sv b/rtl/llr_buffer.sv
index 0cce1ce..c8c1b4d 100644
--- a/rtl/llr_buffer.sv
+++ b/rtl/llr_buffer.sv
@@ -149,7 +149,7 @@ module llr_buffer
       if (i_valid) begin
         dropping <= drop;
       end
-      if (drop) begin
+      if (drop && drops != '1) begin
         drops <= drops + 1'b1;
       end
       if (drop) begin
diff --git a/rtl/tag_control.sv b/rtl/tag_control.sv
index 6c1b372..82bb186 100644
--- a/rtl/tag_control.sv
+++ b/rtl/tag_control.sv
@@ -87,13 +87,13 @@ module tag_control
     end
   end
 
-  // Count sequence errors
+  // Count sequence errors, holding at the top count
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       seq_errors <= '0;
       seq_error <= 1'b0;
     end else begin
-      if (error) begin
+      if (error && seq_errors != '1) begin
         seq_errors <= seq_errors + 1'b1;
       end
       if (error) begin
diff --git a/tb/demap_tb.sv b/tb/demap_tb.sv
index 637d9cc..aefa733 100644
--- a/tb/demap_tb.sv
+++ b/tb/demap_tb.sv
@@ -20,6 +20,15 @@ module demap_tb;
   localparam int DECISION_LAG = 24;
   localparam int CAPACITY_MARGIN = 4;
 
+  // Tail of the overflow run: one-transfer symbols sent before the first pair of counter
+  // reads (SEQ_ERRORS then reads 0xFFFE), past the top, and after it. At most seven of
+  // them are kept under back-pressure: one in each of the four headers, and three whose
+  // headers have been freed in the buffer's output register and the two-entry output station.
+  localparam int STREAM_BEFORE = 65535;
+  localparam int STREAM_PAST = 16;
+  localparam int STREAM_MORE = 64;
+  localparam int STREAM_KEPT_MAX = 7;
+
   // Register clock, offset so that its edges drift against the core clock
   localparam real REG_PERIOD_NS = 5.0;
   localparam real REG_OFFSET_NS = 1.37;
@@ -352,6 +361,7 @@ module demap_tb;
   bit burst_dont_care = 1'b0;
   bit burst_slot_dont_care = 1'b0;
   bit flood_on = 1'b0;
+  int unsigned stream_left = 0;
   int unsigned flood_step = 0;
   bit burst_hashed = 1'b0;
   bit burst_gaps = 1'b0;
@@ -460,6 +470,17 @@ module demap_tb;
     drive_burst();
   endtask
 
+  // Send a one-transfer symbol whose number follows the last one's, from 1 to 13, so that
+  // every transfer starts a symbol and the slot counter never steps
+  task automatic drive_stream();
+    burst_symbol = 4'(int'(burst_symbol) % 13 + 1);
+    burst_pilot = 4'h0;
+    burst_index = 0;
+    burst_left = 1;
+    drive_burst();
+    stream_left--;
+  endtask
+
   // Check the LLR port in every core cycle
   always @(posedge clk_core) begin
     #(SAMPLE_NS);
@@ -486,7 +507,8 @@ module demap_tb;
       end else if (burst_left != 0) begin
         drive_burst();
         if (burst_gaps) gap_left = gap_after(burst_index);
-      end else if (flood_on) drive_flood();
+      end else if (stream_left != 0) drive_stream();
+      else if (flood_on) drive_flood();
       else smp_valid = 1'b0;
     end
   end
@@ -1175,6 +1197,97 @@ module demap_tb;
     burst_hashed = 1'b0;
   endtask
 
+  // Send count one-transfer symbols back to back, then let the status copies catch up
+  task automatic send_stream(input int unsigned count);
+    @(posedge clk_core);
+    stream_left = count;
+    while (stream_left != 0) @(posedge clk_core);
+    reg_edges(50);
+  endtask
+
+  task automatic check_counters(input logic [31:0] errors, input logic [31:0] drops,
+                                input int unsigned sent, input string what);
+    logic [31:0] rdata;
+    reg_read(R_SEQ_ERRORS, rdata);
+    $display("%s, %0d one-transfer symbols sent: SEQ_ERRORS reads %04h", what, sent, rdata);
+    if (rdata !== errors)
+      fail($sformatf("%s: SEQ_ERRORS read %08h after %0d one-transfer symbols, expected %08h",
+                     what, rdata, sent, errors));
+    reg_read(R_DROPS, rdata);
+    $display("%s, %0d one-transfer symbols sent: DROPS reads %04h", what, sent, rdata);
+    if (rdata !== drops)
+      fail($sformatf("%s: DROPS read %08h after %0d one-transfer symbols, expected %08h",
+                     what, rdata, sent, drops));
+  endtask
+
+  // SEQ_ERRORS and DROPS hold at 0xFFFF until a core reset (the overflow run's tail)
+  // After a core reset, one-transfer symbols come in every cycle with llr_ready low. Each
+  // symbol start after the first finds the previous symbol open and counts one sequence
+  // error. The first few transfers are kept; then four headers wait and every further
+  // symbol start is dropped. So both counters step once a cycle. The counters are read
+  // with SEQ_ERRORS at 0xFFFE, after the stream has passed the top and after more symbols.
+  // The kept transfers then leave, which gives the exact drop count of the first read,
+  // and a core reset must clear both counters.
+  task automatic counter_saturation();
+    logic [31:0] rdata, drops_first;
+    int unsigned sent, transfers_before, kept;
+    $display("phase: SEQ_ERRORS and DROPS hold at 0xFFFF until a core reset");
+
+    // The test traffic drives the pins from here on
+    case_mode = 1'b0;
+    core_reset_length = 16;
+    while (real'(core_reset_length) * period_ns < 2.0 * REG_PERIOD_NS) core_reset_length++;
+    core_reset_pulse();
+    transfers_before = transfers;
+    core_sync();
+    llr_ready = 1'b0;
+
+    // Below the top: SEQ_ERRORS exact, DROPS checked once the kept transfers are known
+    sent = STREAM_BEFORE;
+    send_stream(STREAM_BEFORE);
+    reg_read(R_SEQ_ERRORS, rdata);
+    $display("below the top, %0d one-transfer symbols sent: SEQ_ERRORS reads %04h", sent, rdata);
+    if (rdata !== 32'(sent - 1))
+      fail($sformatf("below the top: SEQ_ERRORS read %08h after %0d one-transfer symbols, expected %08h",
+                     rdata, sent, sent - 1));
+    reg_read(R_DROPS, drops_first);
+    $display("below the top, %0d one-transfer symbols sent: DROPS reads %04h", sent, drops_first);
+    if ($isunknown(drops_first) || drops_first > 32'(sent - 1)
+        || drops_first < 32'(sent - STREAM_KEPT_MAX))
+      fail($sformatf("below the top: DROPS read %08h after %0d one-transfer symbols, expected %08h to %08h",
+                     drops_first, sent, sent - STREAM_KEPT_MAX, sent - 1));
+
+    // Past the top and after further events
+    sent += STREAM_PAST;
+    send_stream(STREAM_PAST);
+    check_counters(32'h0000FFFF, 32'h0000FFFF, sent, "past the top");
+    sent += STREAM_MORE;
+    send_stream(STREAM_MORE);
+    check_counters(32'h0000FFFF, 32'h0000FFFF, sent, "further events at the top");
+
+    // Let the kept transfers leave, and count the rest as cut
+    core_sync();
+    llr_ready = 1'b1;
+    core_edges(100);
+    while (exp_ptr < n_exp && !failed) begin
+      check_room(exp_ptr);
+      exp_ptr = cut_tail(exp_ptr);
+    end
+    kept = transfers - transfers_before;
+    $display("%0d of %0d one-transfer symbols kept", kept, sent);
+    if (kept == 0 || kept > STREAM_KEPT_MAX)
+      fail($sformatf("%0d of %0d one-transfer symbols kept, expected 1 to %0d", kept, sent,
+                     STREAM_KEPT_MAX));
+    if (drops_first !== 32'(STREAM_BEFORE - kept))
+      fail($sformatf("below the top: DROPS read %08h after %0d one-transfer symbols with %0d kept, expected %08h",
+                     drops_first, STREAM_BEFORE, kept, STREAM_BEFORE - kept));
+
+    // A core reset clears both counters
+    core_reset_pulse();
+    reg_edges(50);
+    check_counters(32'h0, 32'h0, sent, "after a core reset");
+  endtask
+
   task automatic run_test();
     kind_t kind;
     int unsigned step;
@@ -1220,8 +1333,12 @@ module demap_tb;
     void'($urandom(seed));
     if ($value$plusargs("case=%s", case_name)) case_mode = 1'b1;
     else if (!$value$plusargs("test=%s", test_name)) test_name = "";
-    if (case_mode) run_case();
-    else run_test();
+    if (case_mode) begin
+      run_case();
+      if (case_name == "overflow" && !failed) counter_saturation();
+    end else begin
+      run_test();
+    end
     if (!failed) begin
       $display("BENCH PASS");
       $finish;
