diff --git a/model/core.py b/model/core.py
index 8cb5ac1..bc85911 100644
--- a/model/core.py
+++ b/model/core.py
@@ -203,6 +203,7 @@ class Demapper:
         self.sequence_errors = 0
         self.sequence_flag = False
         self.overflow_flag = False
+        self.counter_clear = 0
         self.events = [event for event in self.events if event[1] == "config"]
         self._close_output()
 
@@ -277,6 +278,10 @@ class Demapper:
         self.uncertain[STATUS].append((cycle, cycle + CONFIG_DELAY))
         if operation.register == SLOT:
             self.uncertain[SLOT].append((cycle, cycle + CONFIG_DELAY))
+        if operation.register == STATUS:
+            for bit, register in ((0x20, SEQ_ERRORS), (0x10, DROPS)):
+                if operation.data & bit:
+                    self.uncertain[register].append((cycle, cycle + CONFIG_DELAY))
 
     def _schedule(self, cycle, kind, payload, setup):
         due = -1 if setup else cycle + CONFIG_DELAY
@@ -296,8 +301,16 @@ class Demapper:
                     self.overflow_flag = False
                 if payload & 0x20:
                     self.sequence_flag = False
+                self.counter_clear = payload
         self.events = remaining
 
+    def _clear_counters(self):
+        # A clear restarts its counter after the cycle's events, so an error in the same cycle
+        # is not counted, while it sets the flag that was cleared before them
+        if self.counter_clear & 0x20:
+            self.sequence_errors = 0
+        self.counter_clear = 0
+
     # Symbol tracking
 
     def _count_error(self):
@@ -486,6 +499,7 @@ class Demapper:
                 index += 1
             self._apply_events(cycle)
             self._step(cycle, line)
+            self._clear_counters()
             previous = self._log_status(cycle, previous)
         if index < len(pending) or (pending and pending[-1].cycle > len(lines) - END_MARGIN):
             raise CaseError("register operations too close to the end of the stimulus")
diff --git a/rtl/llr_buffer.sv b/rtl/llr_buffer.sv
index 5f1e1bc..4ef3632 100644
--- a/rtl/llr_buffer.sv
+++ b/rtl/llr_buffer.sv
@@ -142,7 +142,6 @@ module llr_buffer
       stored <= '0;
       pass_q <= 1'b0;
       dropping <= 1'b0;
-      drops <= '0;
       overflow <= 1'b0;
     end else begin
       pass_q <= port_pass;
@@ -150,9 +149,6 @@ module llr_buffer
       if (i_valid) begin
         dropping <= drop;
       end
-      if (drop && drops != '1) begin
-        drops <= drops + 1'b1;
-      end
       if (drop) begin
         overflow <= 1'b1;
       end else if (clear_overflow) begin
@@ -161,6 +157,17 @@ module llr_buffer
     end
   end
 
+  // Count drops, holding at the top count
+  // The overflow clear restarts the count through the reset term, so it wins over a drop in
+  // the same cycle, where the flag above lets the drop win.
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear_overflow) begin
+      drops <= '0;
+    end else if (drop && drops != '1) begin
+      drops <= drops + 1'b1;
+    end
+  end
+
   // Pick the output source
   assign backlog_empty = (rows == '0) && !wr_pending_out && !rd_inflight && (rb_count == '0) && (pk_r == pk_w);
   assign o_free = !out_valid || out_ready;
diff --git a/rtl/tag_control.sv b/rtl/tag_control.sv
index 82bb186..afb5985 100644
--- a/rtl/tag_control.sv
+++ b/rtl/tag_control.sv
@@ -88,19 +88,23 @@ module tag_control
   end
 
   // Count sequence errors, holding at the top count
+  // The flag's clear also restarts the count through the reset term, so it wins over an
+  // error in the same cycle, where the flag below lets the error win.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || clear_seq_error) begin
       seq_errors <= '0;
+    end else if (error && seq_errors != '1) begin
+      seq_errors <= seq_errors + 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      seq_error <= 1'b0;
+    end else if (error) begin
+      seq_error <= 1'b1;
+    end else if (clear_seq_error) begin
       seq_error <= 1'b0;
-    end else begin
-      if (error && seq_errors != '1) begin
-        seq_errors <= seq_errors + 1'b1;
-      end
-      if (error) begin
-        seq_error <= 1'b1;
-      end else if (clear_seq_error) begin
-        seq_error <= 1'b0;
-      end
     end
   end
 
diff --git a/tb/demap_tb.sv b/tb/demap_tb.sv
index aefa733..b3487bd 100644
--- a/tb/demap_tb.sv
+++ b/tb/demap_tb.sv
@@ -14,6 +14,7 @@ module demap_tb;
   localparam int LANES = demap_pkg::LANES;
   localparam logic [3:0] CARRIER_FLAGS = LANES == 1 ? 4'h3 : 4'hF;
   localparam string CASE_ROOT = LANES == 1 ? "tests/cases/lanes1/" : "tests/cases/";
+  string case_root = CASE_ROOT;
 
   // LLR buffer capacity (256 rows of 8 REs), and the cycle of the drop decision after a transfer's input cycle
   localparam int BUFFER_CAPACITY = 256 * 8 / LANES;
@@ -29,6 +30,20 @@ module demap_tb;
   localparam int STREAM_MORE = 64;
   localparam int STREAM_KEPT_MAX = 7;
 
+  // Counter clears
+  // A read acknowledged CLEAR_BOUND clk_reg cycles or more after a clear's acknowledge shows
+  // the restarted counts, which is CLEAR_BOUND_CORE clk_core cycles. A one-transfer symbol
+  // dropped at the buffer is counted in DROPS DROP_LAG cycles after its sequence error.
+  localparam int CLEAR_BOUND = 25;
+  localparam int CLEAR_BOUND_CORE = 132;
+  localparam int DROP_LAG = 24;
+  localparam int CLEAR_TRIALS = 16;
+  localparam int PIN_TRIALS = 8;
+  localparam int RESET_POINTS = 12;
+  localparam int EVENT_SYMBOLS = 24;
+  localparam int SATURATED_SYMBOLS = 400;
+  localparam int LONG_SYMBOL = 3000;
+
   // Register clock, offset so that its edges drift against the core clock
   localparam real REG_PERIOD_NS = 5.0;
   localparam real REG_OFFSET_NS = 1.37;
@@ -139,6 +154,7 @@ module demap_tb;
   // Run state
   string case_name;
   string test_name;
+  string clear_name = "";
   bit case_mode = 1'b0;
   bit failed = 1'b0;
   int unsigned cur = 0;
@@ -362,6 +378,8 @@ module demap_tb;
   bit burst_slot_dont_care = 1'b0;
   bit flood_on = 1'b0;
   int unsigned stream_left = 0;
+  int unsigned alternate_left = 0;
+  int unsigned alternate_sent = 0;
   int unsigned flood_step = 0;
   bit burst_hashed = 1'b0;
   bit burst_gaps = 1'b0;
@@ -481,6 +499,17 @@ module demap_tb;
     stream_left--;
   endtask
 
+  // Send a one-transfer symbol 0 or 1 in turn, so that a symbol 0 starts in every other cycle
+  task automatic drive_alternate();
+    burst_symbol = (burst_symbol == 4'd0) ? 4'd1 : 4'd0;
+    burst_pilot = 4'h0;
+    burst_index = 0;
+    burst_left = 1;
+    drive_burst();
+    alternate_left--;
+    alternate_sent++;
+  endtask
+
   // Check the LLR port in every core cycle
   always @(posedge clk_core) begin
     #(SAMPLE_NS);
@@ -508,6 +537,7 @@ module demap_tb;
         drive_burst();
         if (burst_gaps) gap_left = gap_after(burst_index);
       end else if (stream_left != 0) drive_stream();
+      else if (alternate_left != 0) drive_alternate();
       else if (flood_on) drive_flood();
       else smp_valid = 1'b0;
     end
@@ -515,6 +545,11 @@ module demap_tb;
 
   // Register port master
   int unsigned reg_timeout = 400;
+  int unsigned reg_cycle = 0;
+  int unsigned ack_cycle = 0;
+  int unsigned ack_core_cycle = 0;
+
+  always @(posedge clk_reg) reg_cycle++;
 
   // Move to the drive time of a register cycle unless already there
   task automatic reg_sync();
@@ -551,6 +586,8 @@ module demap_tb;
         return;
       end
     end while (reg_ack !== 1'b1);
+    ack_cycle = reg_cycle;
+    ack_core_cycle = cur;
     rdata = reg_rdata;
     if (reg_we && rdata !== 32'h0)
       fail($sformatf("write to %04h acknowledged with rdata %08h", reg_addr, rdata));
@@ -669,7 +706,7 @@ module demap_tb;
     real res_per_cycle;
 
     // Load the vectors
-    dir = {CASE_ROOT, case_name, "/"};
+    dir = {case_root, case_name, "/"};
     $readmemh({dir, "info.hex"}, info_mem);
     if ($isunknown({info_mem[0], info_mem[1], info_mem[2], info_mem[3]})) begin
       fail({"cannot read ", dir, "info.hex"});
@@ -1264,6 +1301,10 @@ module demap_tb;
     sent += STREAM_MORE;
     send_stream(STREAM_MORE);
     check_counters(32'h0000FFFF, 32'h0000FFFF, sent, "further events at the top");
+    if (clear_name == "saturated") begin
+      saturated_clear();
+      sent += SATURATED_SYMBOLS;
+    end
 
     // Let the kept transfers leave, and count the rest as cut
     core_sync();
@@ -1288,6 +1329,369 @@ module demap_tb;
     check_counters(32'h0, 32'h0, sent, "after a core reset");
   endtask
 
+  // Send count one-transfer symbols against back-pressure, then let the kept ones leave
+  // Every symbol start after the first counts a sequence error, and every symbol after the
+  // first few kept ones is dropped.
+  task automatic stream_events(input int unsigned count, output int unsigned kept);
+    int unsigned transfers_before;
+    transfers_before = transfers;
+    core_sync();
+    llr_ready = 1'b0;
+    send_stream(count);
+    core_sync();
+    llr_ready = 1'b1;
+    core_edges(100);
+    while (exp_ptr < n_exp && !failed) exp_ptr = cut_tail(exp_ptr);
+    kept = transfers - transfers_before;
+    current_symbol = burst_symbol;
+  endtask
+
+  task automatic end_burst(input string what);
+    burst_left = 0;
+    wait_burst_out(what);
+  endtask
+
+  // Clear both counters at 0xFFFF while they step in every cycle (the overflow run's tail)
+  // The stream goes on after the clear, so both counters restart and count again. The
+  // clear takes both in one core cycle, so DROPS reads DROP_LAG above SEQ_ERRORS, and
+  // SEQ_ERRORS holds the symbols sent after the clear's capture.
+  task automatic saturated_clear();
+    logic [31:0] errors, drops, status;
+    int unsigned symbols_after;
+    $display("phase: clear of saturated counters while both step in every cycle");
+    @(posedge clk_core);
+    stream_left = SATURATED_SYMBOLS;
+    core_edges(100);
+    reg_write(R_STATUS, 32'h30);
+    while (stream_left != 0) @(posedge clk_core);
+    symbols_after = cur - ack_core_cycle;
+    reg_edges(50);
+    reg_read(R_SEQ_ERRORS, errors);
+    reg_read(R_DROPS, drops);
+    reg_read(R_STATUS, status);
+    $display("clear at the top, %0d symbols after its acknowledge: SEQ_ERRORS %04h (%0d), DROPS %04h (%0d), STATUS %02h",
+             symbols_after, errors, errors, drops, drops, status);
+    if ($isunknown(errors) || errors == 0 || errors > symbols_after || errors + CLEAR_BOUND_CORE < symbols_after)
+      fail($sformatf("clear at the top: SEQ_ERRORS read %08h with %0d symbols after the clear, expected %0d to %0d",
+                     errors, symbols_after, symbols_after - CLEAR_BOUND_CORE, symbols_after));
+    if (drops !== errors + DROP_LAG)
+      fail($sformatf("clear at the top: DROPS read %08h with SEQ_ERRORS %08h, expected %0d more",
+                     drops, errors, DROP_LAG));
+    if (status[5:4] !== 2'b11)
+      fail($sformatf("clear at the top: STATUS read %08h, flags not set again by the events after the clear",
+                     status));
+  endtask
+
+  // Old count, read rule and bound of a clear
+  // Each trial sets both counters while a long symbol flows, then writes MOD, whose capture
+  // arms a bank switch. The clear follows, and the next symbol starts a number of core
+  // cycles after the clear's request, which moves the switch and its 64-cycle capture
+  // hold-off across the clear's capture. Even trials read DROPS and SEQ_ERRORS in turn from
+  // the acknowledge on. Odd trials read STATUS until bit 6 is low, and then the counters.
+  task automatic clear_timing();
+    logic [31:0] rdata, drops_old, errors_old;
+    int unsigned kept, write_cycle, age, reads, old_last, new_first, idle_first;
+    int unsigned old_worst, new_worst, idle_worst;
+    bit rule, old, restarted, cleared, idle_seen;
+    $display("phase: clear of SEQ_ERRORS and DROPS, old count, read rule and bound");
+    core_reset_pulse();
+    old_worst = 0;
+    new_worst = 0;
+    idle_worst = 0;
+    for (int unsigned trial = 0; trial < CLEAR_TRIALS && !failed; trial++) begin
+      rule = (trial % 2 == 1);
+
+      // Set both counters and arm a bank switch
+      stream_events(EVENT_SYMBOLS, kept);
+      start_burst(LONG_SYMBOL, new_symbol(), 4'h0);
+      reg_write(R_MOD, 32'h0);
+      wait_config_idle("clear trial");
+      reg_read(R_DROPS, drops_old);
+      reg_read(R_SEQ_ERRORS, errors_old);
+      if ($isunknown({drops_old, errors_old}) || drops_old == 0 || errors_old < 2) begin
+        fail($sformatf("clear trial %0d: DROPS %08h and SEQ_ERRORS %08h before the clear",
+                       trial, drops_old, errors_old));
+        return;
+      end
+
+      // Clear, start the next symbol, and read from the acknowledge on
+      old_last = 0;
+      new_first = 0;
+      idle_first = 0;
+      cleared = 1'b0;
+      idle_seen = !rule;
+      age = 0;
+      reads = 0;
+      reg_sync();
+      fork
+        begin
+          core_edges(trial);
+          start_burst(LONG_SYMBOL, new_symbol(), 4'h0);
+        end
+        begin
+          reg_write(R_STATUS, 32'h30);
+          write_cycle = ack_cycle;
+          while (!failed && (age < CLEAR_BOUND + 6 || !idle_seen)) begin
+            if (!idle_seen) reg_read(R_STATUS, rdata);
+            else if (reads % 2 == 0) reg_read(R_DROPS, rdata);
+            else reg_read(R_SEQ_ERRORS, rdata);
+            age = ack_cycle - write_cycle;
+            if (!idle_seen) begin
+              if (age > 200) fail($sformatf("clear trial %0d: STATUS[6] still high %0d cycles after the clear", trial, age));
+              if (reads == 0 && rdata[6] !== 1'b1)
+                fail($sformatf("clear trial %0d: STATUS read %08h right after the clear, busy flag low", trial, rdata));
+              if (rdata[6] === 1'b0) begin
+                idle_seen = 1'b1;
+                idle_first = age;
+                reads = 0;
+                continue;
+              end
+            end else begin
+              if (reads % 2 == 0) begin
+                old = (rdata === drops_old);
+                restarted = (rdata === 32'h0);
+              end else begin
+                old = (rdata === errors_old || rdata === errors_old + 1);
+                restarted = (rdata === 32'h0 || rdata === 32'h1);
+              end
+              if (!old && !restarted)
+                fail($sformatf("clear trial %0d: register %04h read %08h %0d cycles after the clear, neither the old count nor restarted",
+                               trial, reads % 2 == 0 ? R_DROPS : R_SEQ_ERRORS, rdata, age));
+              else if (old && rule)
+                fail($sformatf("clear trial %0d: register %04h read the old count %08h %0d cycles after the clear, after STATUS[6] read 0",
+                               trial, reads % 2 == 0 ? R_DROPS : R_SEQ_ERRORS, rdata, age));
+              else if (old && cleared)
+                fail($sformatf("clear trial %0d: register %04h read the old count %08h %0d cycles after the clear, after a restarted one",
+                               trial, reads % 2 == 0 ? R_DROPS : R_SEQ_ERRORS, rdata, age));
+              else if (old && age >= CLEAR_BOUND)
+                fail($sformatf("clear trial %0d: register %04h read the old count %08h %0d cycles after the clear, bound %0d",
+                               trial, reads % 2 == 0 ? R_DROPS : R_SEQ_ERRORS, rdata, age, CLEAR_BOUND));
+              else if (restarted && reads == 0 && !rule)
+                fail($sformatf("clear trial %0d: DROPS read %08h right after the clear, expected the old count %08h",
+                               trial, rdata, drops_old));
+              else if (old) old_last = age;
+              else if (!cleared) begin
+                cleared = 1'b1;
+                new_first = age;
+              end
+            end
+            reads++;
+          end
+        end
+      join
+      if (rule) begin
+        $display("clear trial %0d: symbol start %0d core cycles after the request, STATUS[6] low from %0d clk_reg cycles after the acknowledge, then the restarted counts",
+                 trial, trial, idle_first);
+        if (idle_first > idle_worst) idle_worst = idle_first;
+      end else begin
+        $display("clear trial %0d: symbol start %0d core cycles after the request, old count read up to %0d clk_reg cycles after the acknowledge, restarted from %0d",
+                 trial, trial, old_last, new_first);
+        if (old_last > old_worst) old_worst = old_last;
+        if (new_first > new_worst) new_worst = new_first;
+      end
+      end_burst("clear trial");
+    end
+    $display("clear timing: old count read at most %0d clk_reg cycles after the acknowledge, restarted count first read at most %0d, STATUS[6] low at most %0d, bound %0d",
+             old_worst, new_worst, idle_worst, CLEAR_BOUND);
+  endtask
+
+  // An error in the clear's own cycle is not counted
+  // One-transfer symbols 0 and 1 alternate in every cycle, each counting a sequence error.
+  // SLOT and the SEQ_ERRORS clear wait behind a MOD transfer and reach the core in one
+  // transfer, so the first symbol 0 that loads the slot is the first one that sees the
+  // capture, and the slot counter read later tells which one it was. The count must then
+  // hold the errors from that symbol on (K), or from the symbol 1 before it (K + 1) when
+  // the capture came a cycle earlier. In both cases the error one cycle earlier still falls
+  // in the capture cycle and is not counted, where counting it would give K + 1 or K + 2.
+  task automatic clear_same_cycle();
+    logic [31:0] rdata, drops_old;
+    int unsigned kept, value, start, loads_after, last_zero, loaded, expected;
+    int unsigned zero_parity;
+    int unsigned outcomes [2];
+    $display("phase: an error in the cycle of the clear");
+    outcomes[0] = 0;
+    outcomes[1] = 0;
+    core_reset_pulse();
+    stream_events(EVENT_SYMBOLS, kept);
+    reg_read(R_DROPS, drops_old);
+    burst_slot_dont_care = 1'b1;
+    for (int unsigned trial = 0; trial < PIN_TRIALS && !failed; trial++) begin
+      value = 40 + trial;
+
+      // Alternate symbols 0 and 1, then write MOD, SLOT and the clear back to back
+      // The first symbol differs from the last one sent, so that it starts a symbol.
+      core_edges(trial);
+      zero_parity = (burst_symbol == 4'd0);
+      alternate_sent = 0;
+      alternate_left = 1 << 20;
+      core_edges(20);
+      reg_write(R_MOD, 32'h0);
+      reg_write(R_SLOT, value);
+      reg_write(R_STATUS, 32'h20);
+      start = alternate_sent;
+      wait_config_idle("error in the cycle of the clear");
+      alternate_left = 0;
+      current_symbol = burst_symbol;
+      wait_burst_out("alternating symbols");
+      reg_edges(50);
+
+      // Find the first symbol 0 that saw the capture
+      reg_read(R_SLOT, rdata);
+      loads_after = (int'(rdata[6:0]) + 80 - value) % 80;
+      last_zero = alternate_sent - 1 - ((alternate_sent - 1 + zero_parity) % 2);
+      if ((alternate_sent - start) / 2 >= 80 || rdata[9:8] !== 2'b01 || 2 * loads_after > last_zero) begin
+        fail($sformatf("error in the cycle of the clear, trial %0d: SLOT read %08h after writing %0d and %0d symbols, %0d of them after the writes",
+                       trial, rdata, value, alternate_sent, alternate_sent - start));
+        return;
+      end
+      loaded = last_zero - 2 * loads_after;
+      expected = alternate_sent - loaded;
+      reg_read(R_SEQ_ERRORS, rdata);
+      $display("error in the cycle of the clear, trial %0d: slot loaded by symbol %0d of %0d, SEQ_ERRORS %0d, K %0d",
+               trial, loaded, alternate_sent, rdata, expected);
+      if (rdata === expected) outcomes[0]++;
+      else if (rdata === expected + 1) outcomes[1]++;
+      else fail($sformatf("error in the cycle of the clear, trial %0d: SEQ_ERRORS read %08h, expected %0d or %0d",
+                          trial, rdata, expected, expected + 1));
+      reg_check(R_STATUS, 32'h20, 32'h20, "sequence error flag after the alternating symbols");
+      reg_check(R_DROPS, drops_old, 32'hFFFFFFFF, "DROPS after a SEQ_ERRORS clear");
+    end
+    burst_slot_dont_care = 1'b0;
+    $display("error in the cycle of the clear: %0d trials counted from the loading symbol 0, %0d from the symbol 1 before it",
+             outcomes[0], outcomes[1]);
+    if (!failed && (outcomes[0] == 0 || outcomes[1] == 0))
+      fail("error in the cycle of the clear: the capture did not fall on both phases of the alternating symbols");
+  endtask
+
+  // Clears pending or in flight when a core reset comes
+  // In the first of every three points a MOD transfer keeps the clear pending in the
+  // register file. In the second, a bank switch holds off the clear's capture. In the third,
+  // the reset comes a growing number of core cycles after the clear. The reset clears both
+  // counters and flags itself and the clear is dropped, so every event after it is counted.
+  task automatic clear_core_reset();
+    int unsigned kept, delay;
+    $display("phase: clears pending or in flight at a core reset");
+    core_reset_pulse();
+    for (int unsigned point = 0; point < RESET_POINTS && !failed; point++) begin
+      delay = 10 * (point / 3);
+
+      // Set both counters, then clear in mid-traffic
+      stream_events(EVENT_SYMBOLS, kept);
+      start_burst(LONG_SYMBOL, new_symbol(), 4'h0);
+      case (point % 3)
+        0: begin
+          reg_write(R_MOD, 32'h0);
+          reg_write(R_STATUS, 32'h30);
+        end
+        1: begin
+          reg_write(R_MOD, 32'h0);
+          wait_config_idle("clear at a core reset");
+          start_burst(LONG_SYMBOL, new_symbol(), 4'h0);
+          reg_write(R_STATUS, 32'h30);
+        end
+        default: begin
+          reg_write(R_STATUS, 32'h30);
+          core_edges(delay);
+        end
+      endcase
+      core_reset_pulse();
+      reg_edges(50);
+      reg_check(R_SEQ_ERRORS, 32'h0, 32'hFFFFFFFF, $sformatf("SEQ_ERRORS after a core reset, point %0d", point));
+      reg_check(R_DROPS, 32'h0, 32'hFFFFFFFF, $sformatf("DROPS after a core reset, point %0d", point));
+      reg_check(R_STATUS, 32'h0, 32'h30, $sformatf("flags after a core reset, point %0d", point));
+
+      // Count the events after the reset
+      stream_events(EVENT_SYMBOLS, kept);
+      $display("clear at a core reset, point %0d: %0d symbols after the reset, %0d kept", point,
+               EVENT_SYMBOLS, kept);
+      reg_check(R_SEQ_ERRORS, EVENT_SYMBOLS - 1, 32'hFFFFFFFF, $sformatf("SEQ_ERRORS counted after a core reset, point %0d", point));
+      reg_check(R_DROPS, EVENT_SYMBOLS - kept, 32'hFFFFFFFF, $sformatf("DROPS counted after a core reset, point %0d", point));
+      reg_check(R_STATUS, 32'h30, 32'h30, $sformatf("flags set after a core reset, point %0d", point));
+    end
+  endtask
+
+  // Clears pending or in flight when a register reset comes
+  // The points are those of the core reset, with no events from the clear to the reads.
+  // Both counters and both flags travel in one transfer, so they must all keep their values
+  // or all restart. A clear that is pending, or whose capture waits out a bank switch, is
+  // dropped with the reset. One already captured has taken effect.
+  task automatic clear_reg_reset();
+    logic [31:0] errors_old, drops_old, errors, drops, status;
+    int unsigned kept, delay;
+    bit taken, lost;
+    $display("phase: clears pending or in flight at a register reset");
+    core_reset_pulse();
+    for (int unsigned point = 0; point < RESET_POINTS && !failed; point++) begin
+      delay = point / 3;
+
+      // Set both counters while a long symbol flows
+      stream_events(EVENT_SYMBOLS, kept);
+      start_burst(LONG_SYMBOL, new_symbol(), 4'h0);
+      reg_edges(50);
+      reg_read(R_SEQ_ERRORS, errors_old);
+      reg_read(R_DROPS, drops_old);
+      reg_check(R_STATUS, 32'h30, 32'h30, $sformatf("flags before a register reset, point %0d", point));
+
+      // Clear, then reset the register side
+      case (point % 3)
+        0: begin
+          reg_write(R_MOD, 32'h0);
+          reg_write(R_STATUS, 32'h30);
+        end
+        1: begin
+          reg_write(R_MOD, 32'h0);
+          wait_config_idle("clear at a register reset");
+          start_burst(LONG_SYMBOL, new_symbol(), 4'h0);
+          reg_write(R_STATUS, 32'h30);
+          errors_old++;
+        end
+        default: begin
+          reg_write(R_STATUS, 32'h30);
+          reg_edges(delay);
+        end
+      endcase
+      reg_sync();
+      rst_reg_n = 1'b0;
+      reg_edges(15);
+      reg_sync();
+      rst_reg_n = 1'b1;
+      wait_config_idle("register reset after a clear");
+      reg_edges(50);
+
+      // All keep their values or all restart
+      reg_read(R_SEQ_ERRORS, errors);
+      reg_read(R_DROPS, drops);
+      reg_read(R_STATUS, status);
+      $display("clear at a register reset, point %0d: SEQ_ERRORS %0d (was %0d), DROPS %0d (was %0d), STATUS %02h",
+               point, errors, errors_old, drops, drops_old, status);
+      lost = (errors === errors_old && drops === drops_old && status[5:4] === 2'b11);
+      taken = (errors === 32'h0 && drops === 32'h0 && status[5:4] === 2'b00);
+      if (!lost && !taken)
+        fail($sformatf("clear at a register reset, point %0d: counters and flags did not follow one transfer", point));
+      else if (point % 3 != 2 && !lost)
+        fail($sformatf("clear at a register reset, point %0d: a clear not yet captured took effect", point));
+      else if (point % 3 == 2 && !taken)
+        fail($sformatf("clear at a register reset, point %0d: a clear sent before the reset was lost", point));
+      end_burst("clear at a register reset");
+    end
+  endtask
+
+  task automatic run_clear();
+    core_reset_length = 16;
+    while (real'(core_reset_length) * period_ns < 2.0 * REG_PERIOD_NS) core_reset_length++;
+    case_mode = 1'b0;
+    case (clear_name)
+      "saturated": if (case_name != "overflow") fail("+clear=saturated needs +case=overflow");
+      "timing": begin
+        clear_timing();
+        if (!failed) clear_same_cycle();
+      end
+      "core_reset": clear_core_reset();
+      "reg_reset": clear_reg_reset();
+      default: fail({"unknown clear test ", clear_name});
+    endcase
+  endtask
+
   task automatic run_test();
     kind_t kind;
     int unsigned step;
@@ -1333,12 +1737,15 @@ module demap_tb;
     void'($urandom(seed));
     if ($value$plusargs("case=%s", case_name)) case_mode = 1'b1;
     else if (!$value$plusargs("test=%s", test_name)) test_name = "";
+    if ($value$plusargs("cases=%s", case_root)) case_root = {case_root, "/"};
+    void'($value$plusargs("clear=%s", clear_name));
     if (case_mode) begin
       run_case();
       if (case_name == "overflow" && !failed) counter_saturation();
     end else begin
       run_test();
     end
+    if (clear_name != "" && !failed) run_clear();
     if (!failed) begin
       $display("BENCH PASS");
       $finish;
