Release 1.4: the RTL and testbench change of the bank enable ECO (design review C8).
Each bank enable register of the lag accumulator and the history unit takes its
request ANDed with whether the access can take place on the next edge, from the
next states of pass_busy, pass_clear and lag_rd_window. The enable checks fail a
run on an access that a stopped pass left set up or that falls on the edge that
clears a unit. make applies this patch to a copy of rtl/, tb/ and the mutant
joins (eco/eco.mk); rtl/ and tb/ stay the frozen design of release 1.3.

diff --git a/rtl/cde.sv b/rtl/cde.sv
index 5a8eeef..92294d4 100644
--- a/rtl/cde.sv
+++ b/rtl/cde.sv
@@ -120,7 +120,9 @@ module cde #(
   logic [10:0] cfg_sweeps;
   logic [15:0] cfg_scale;
   logic        pass_clear;
+  logic        pass_clear_next;
   logic        pass_busy;
+  logic        pass_busy_next;
   logic        framing_error;
   logic        pass_done;
   logic [11:0] sweeps_completed;
@@ -136,6 +138,7 @@ module cde #(
   logic        lag_rd_strobe;
   logic [9:0]  lag_rd_index;
   logic        lag_rd_window;
+  logic        lag_rd_window_next;
   logic [31:0] lag_rd_data;
 
   cde_regs #(
@@ -155,7 +158,9 @@ module cde #(
     .cfg_sweeps        (cfg_sweeps),
     .cfg_scale         (cfg_scale),
     .pass_clear        (pass_clear),
+    .pass_clear_next   (pass_clear_next),
     .pass_busy         (pass_busy),
+    .pass_busy_next    (pass_busy_next),
     .sts_busy          (sts_busy),
     .sts_done          (sts_done),
     .sts_error         (sts_error),
@@ -174,6 +179,7 @@ module cde #(
     .lag_rd_strobe     (lag_rd_strobe),
     .lag_rd_index      (lag_rd_index),
     .lag_rd_window     (lag_rd_window),
+    .lag_rd_window_next(lag_rd_window_next),
     .lag_rd_data       (lag_rd_data)
   );
 
@@ -186,6 +192,18 @@ module cde #(
     unit_enable[LAG_ACCUM] = pass_busy | unit_rst[LAG_ACCUM] | lag_rd_window;
   end
 
+  // A bank access set up in one cycle takes place on the next edge, so it is
+  // set up only if the unit's gate will pass that edge and the edge does not
+  // return the unit to idle: ARM with ABORT keeps the gates open through the
+  // clear. A unit in reset holds its bank enables low itself.
+  logic pass_goes_on;
+  logic history_access_next;
+  logic lag_access_next;
+
+  assign pass_goes_on = pass_busy_next & ~pass_clear_next;
+  assign history_access_next = pass_goes_on;
+  assign lag_access_next = pass_goes_on | lag_rd_window_next;
+
   for (genvar unit = 0; unit < UNITS; unit++) begin : g_gate
     cde_clock_gate u_gate (
       .clk         (clk),
@@ -288,6 +306,7 @@ module cde #(
     .clk          (unit_clk[HISTORY]),
     .rst          (unit_rst[HISTORY]),
     .pass_clear   (pass_clear),
+    .access_next  (history_access_next),
     .env_valid    (env_valid),
     .env_upper    (env_upper),
     .env_t        (env_t),
@@ -377,6 +396,7 @@ module cde #(
     .clk             (unit_clk[LAG_ACCUM]),
     .rst             (unit_rst[LAG_ACCUM]),
     .pass_clear      (pass_clear),
+    .access_next     (lag_access_next),
     .lag_valid       (lag_valid),
     .lag_index       (lag_index),
     .lag_first       (lag_first),
diff --git a/rtl/cde_history.sv b/rtl/cde_history.sv
index 40ac201..0dc4638 100644
--- a/rtl/cde_history.sv
+++ b/rtl/cde_history.sv
@@ -7,6 +7,8 @@ module cde_history (
   input  logic         clk,
   input  logic         rst,
   input  logic         pass_clear,
+  // a bank access set up now takes place on the next edge
+  input  logic         access_next,
 
   // envelope stream
   input  logic         env_valid,
@@ -92,14 +94,17 @@ module cde_history (
   assign write_even = write_pending & ~write_bank & ~read_even;
   assign write_odd = write_pending & write_bank & ~read_odd;
 
+  // A bank access is set up only for an edge that the unit's clock gate will
+  // pass and that does not clear the unit, so none is left waiting when a
+  // pass stops (design review C8).
   always_ff @(posedge clk) begin
     if (rst || pass_clear) begin
       even_ce <= 1'b0;
       odd_ce <= 1'b0;
       window_load <= 2'b00;
     end else begin
-      even_ce <= read_even | write_even;
-      odd_ce <= read_odd | write_odd;
+      even_ce <= (read_even | write_even) & access_next;
+      odd_ce <= (read_odd | write_odd) & access_next;
       window_load <= {odd_ce & ~odd_we, even_ce & ~even_we};
     end
   end
diff --git a/rtl/cde_lag_accum.sv b/rtl/cde_lag_accum.sv
index df03790..21613ea 100644
--- a/rtl/cde_lag_accum.sv
+++ b/rtl/cde_lag_accum.sv
@@ -10,6 +10,8 @@ module cde_lag_accum #(
   input  logic                  clk,
   input  logic                  rst,
   input  logic                  pass_clear,
+  // a bank access set up now takes place on the next edge
+  input  logic                  access_next,
 
   // lag to update; lag_sum follows one cycle after its tags
   input  logic                  lag_valid,
@@ -166,11 +168,14 @@ module cde_lag_accum #(
       end
     end
 
+    // An access is set up only for an edge that the unit's clock gate will
+    // pass and that does not clear the unit, so none is left waiting when a
+    // pass stops (design review C8).
     always_ff @(posedge clk) begin
       if (rst || pass_clear) begin
         bank_ce[b] <= 1'b0;
       end else begin
-        bank_ce[b] <= read_any[b] | write_any[b] | readout_hit[b];
+        bank_ce[b] <= (read_any[b] | write_any[b] | readout_hit[b]) & access_next;
       end
     end
 
@@ -221,13 +226,14 @@ module cde_lag_accum #(
 
   // Update bound: every lag taken from the window is written to its bank
   // exactly TAKE_TO_WRITE cycles later, and that is at most 14 cycles. The
-  // settle count keeps lags flushed by pass_clear, or frozen by an abort and
-  // then blocked by a LAG_VALUE read, out of the check.
+  // settle count keeps lags flushed by pass_clear, dropped when the clock
+  // stops at the end of a pass, or blocked by a LAG_VALUE read, out of the
+  // check.
   logic [3:0] settle;
   logic [1:0] take_bank;
 
   always_ff @(posedge clk) begin
-    if (rst || pass_clear || pipeline_block) begin
+    if (rst || pass_clear || pipeline_block || !access_next) begin
       settle <= '0;
     end else if (settle != 4'd15) begin
       settle <= settle + 1'b1;
diff --git a/rtl/cde_regs.sv b/rtl/cde_regs.sv
index 43372ad..1fa5aa1 100644
--- a/rtl/cde_regs.sv
+++ b/rtl/cde_regs.sv
@@ -29,7 +29,9 @@ module cde_regs #(
 
   // pass state
   output logic        pass_clear,
+  output logic        pass_clear_next,
   output logic        pass_busy,
+  output logic        pass_busy_next,
   output logic        sts_busy,
   output logic        sts_done,
   output logic        sts_error,
@@ -52,6 +54,7 @@ module cde_regs #(
   output logic        lag_rd_strobe,
   output logic [9:0]  lag_rd_index,
   output logic        lag_rd_window,
+  output logic        lag_rd_window_next,
   input  logic [31:0] lag_rd_data
 );
 
@@ -104,25 +107,28 @@ module cde_regs #(
   assign end_error = pass_live & framing_error & ~pass_done;
   assign arm = arm_request & (~pass_busy | abort_request);
 
+  // Next states of the pass flags and of lag_rd_window, from which a unit
+  // learns whether a bank access set up now can take place on the next edge
+  // (design review C8).
+  assign pass_busy_next = ~rst & (arm | (pass_busy & ~(end_done | end_error | abort_request)));
+  assign pass_clear_next = ~rst & arm;
+
   // sts_busy duplicates pass_busy so that the status pin has a flop of its
   // own, away from the fanout of pass_busy to the clock gates.
   always_ff @(posedge clk) begin
+    pass_busy <= pass_busy_next;
+    pass_clear <= pass_clear_next;
     if (rst) begin
-      pass_clear <= 1'b0;
-      pass_busy <= 1'b0;
       sts_busy <= 1'b0;
       sts_done <= 1'b0;
       sts_error <= 1'b0;
     end else begin
-      pass_clear <= arm;
       if (arm) begin
-        pass_busy <= 1'b1;
         sts_busy <= 1'b1;
         sts_done <= 1'b0;
         sts_error <= 1'b0;
       end else begin
         if (end_done | end_error | abort_request) begin
-          pass_busy <= 1'b0;
           sts_busy <= 1'b0;
         end
         if (end_done) begin
@@ -193,16 +199,16 @@ module cde_regs #(
 
   assign lag_start = read & (acc_addr == ADDR_LAG_VALUE) & ~pass_busy;
   assign lag_last = lag_rd_window & (lag_count == 2'd3);
+  assign lag_rd_window_next = ~rst & (lag_start | (lag_rd_window & ~lag_last));
 
   always_ff @(posedge clk) begin
+    lag_rd_window <= lag_rd_window_next;
     if (rst) begin
       lag_rd_strobe <= 1'b0;
-      lag_rd_window <= 1'b0;
       lag_count <= '0;
       acc_done <= 1'b0;
     end else begin
       lag_rd_strobe <= lag_start;
-      lag_rd_window <= lag_start | (lag_rd_window & ~lag_last);
       if (lag_rd_window) begin
         lag_count <= lag_count + 2'd1;
       end
diff --git a/tb/cde_tb.sv b/tb/cde_tb.sv
index 8287c1a..7fc15a2 100644
--- a/tb/cde_tb.sv
+++ b/tb/cde_tb.sv
@@ -84,12 +84,27 @@ package cde_tb_macros;
       unknown[id] = 1'b1;
   endfunction
 
+  // Units whose own clock edge ended a cycle with pass_clear high, history 0
+  // and lag accumulator 1.
+  int units_enlisted [2] = '{default: 0};
+  bit clearing [2] = '{default: 1'b0};
+
+  function automatic void enlist_unit(input int unit);
+    units_enlisted[unit]++;
+  endfunction
+
+  function automatic void note_clear(input int unit, input logic pass_clear);
+    if (pass_clear === 1'b1)
+      clearing[unit] = 1'b1;
+  endfunction
+
   function automatic void clear();
     for (int id = 0; id < MACROS; id++) begin
       access[id] = 1'b0;
       write[id] = 1'b0;
       unknown[id] = 1'b0;
     end
+    clearing = '{default: 1'b0};
   endfunction
 
 endpackage
@@ -332,6 +347,8 @@ module cde_tb;
     string folder;
     string files [4];
     int blocks;
+    int errors_before;
+    errors_before = errors;
     folder = {case_folder, "/", name, "/"};
     files[0] = {folder, "blocks.hex"};
     files[1] = {folder, "config.hex"};
@@ -374,7 +391,7 @@ module cde_tb;
       fail($sformatf("case %s: spectrum.hex has fewer than %0d lines", name, blocks * BEATS));
     if (&expected_line(slot, LINE_BLOCKS) || $isunknown(expected_line(slot, LINE_BLOCKS)))
       fail($sformatf("case %s: %s has fewer than %0d lines", name, files[3], EXPECT_LINES));
-    if (errors != 0)
+    if (errors != errors_before)
       finish_run();
 
     case_name[slot] = name;
@@ -858,16 +875,15 @@ module cde_tb;
   int sweep_reads [4] = '{default: 0};
   int sweep_writes [4] = '{default: 0};
 
-  // Accesses that a stopped pass had set up, performed when the unit's
-  // clock restarts. The function needs none of them, but the design makes
-  // them, so they are counted and printed, and fail only with +enables_strict.
-  bit enables_strict = 1'b0;
+  // An access that a stopped pass had set up and that takes place when the
+  // unit's clock restarts is one the function does not need, so it fails.
   int edges_q [10] = '{default: 0};
   bit clocked_q [10] = '{default: 1'b0};
   longint stale_accesses = 0;
-
-  initial
-    enables_strict = $test$plusargs("enables_strict");
+  longint clearing_edges = 0;
+  longint clearing_accesses = 0;
+  string stop_kind = "none";
+  longint stop_edge = -1;
 
   longint enable_passes = 0;
   longint enable_sweeps_checked = 0;
@@ -877,8 +893,10 @@ module cde_tb;
   function automatic void report_enables();
     if (enable_probes() == 0)
       return;
-    $display("macro enables: %0d passes ended, %0d sweeps, %0d runs of the IFFT and %0d LAG_VALUE reads checked, %0d stale accesses",
-             enable_passes, enable_sweeps_checked, enable_runs_checked, enable_value_reads, stale_accesses);
+    $display("%s", $sformatf({"macro enables: %0d passes ended, %0d sweeps, %0d runs of the IFFT and %0d LAG_VALUE ",
+                              "reads checked, %0d stale accesses, %0d accesses on %0d edges that cleared a unit"},
+                             enable_passes, enable_sweeps_checked, enable_runs_checked, enable_value_reads,
+                             stale_accesses, clearing_accesses, clearing_edges));
   endfunction
 
   function automatic void enable_fail(input int id, input string detail);
@@ -946,6 +964,10 @@ module cde_tb;
         fail($sformatf("macro enables: %0d probes in the %s, expected one", cde_tb_macros::enlisted[i], macro_names[i]));
     foreach (cde_tb_macros::strays[i])
       fail($sformatf("macro enables: the probe %s belongs to no known macro", cde_tb_macros::strays[i]));
+    foreach (cde_tb_macros::units_enlisted[i])
+      if (cde_tb_macros::units_enlisted[i] != 1)
+        fail($sformatf("macro enables: %0d pass_clear probes in the %s, expected one", cde_tb_macros::units_enlisted[i],
+                       i == 0 ? "history" : "lag accumulator"));
   endtask
 
   // every sweep: 256 writes in each lag bank, as many reads after the first sweep
@@ -1119,19 +1141,43 @@ module cde_tb;
   endfunction
 
   function automatic void check_stale_access(input int id);
-    string text;
-    text = $sformatf("%s at address %0d, set up before its clock stopped, on the first edge after it restarted",
-                     cde_tb_macros::write[id] ? "written" : "read", cde_tb_macros::address[id]);
-    if (enables_strict) begin
-      enable_fail(id, text);
-    end else begin
-      stale_accesses++;
-      if (stale_accesses <= 20)
-        $display("macro enables: %s %s at cycle %0d (not failed, see the testbench notes)", macro_names[id], text, cycle);
-    end
+    string restart;
+    stale_accesses++;
+    if (enable_reset_edges > 0)
+      restart = "a core reset";
+    else if (enable_busy_q === 1'b1)
+      restart = "a pass";
+    else if (request_open && !request_write && request_address == REG_LAG_VALUE)
+      restart = "a LAG_VALUE read";
+    else
+      restart = "no pass and no LAG_VALUE read";
+    fail($sformatf({"macro enables: %s %s at address %0d, set up before its clock stopped, on the first edge after it ",
+                    "restarted at cycle %0d (stopped by %s at cycle %0d, restarted for %s)"}, macro_names[id],
+                   cde_tb_macros::write[id] ? "written" : "read", cde_tb_macros::address[id], cycle, stop_kind, stop_edge,
+                   restart));
     cde_tb_macros::access[id] = 1'b0;
   endfunction
 
+  // The edge that ends a cycle of pass_clear returns the unit to idle, so a
+  // bank access on it belongs to no pass. An ARM with ABORT keeps the gates
+  // open across that edge, and enable_hold does not pause this check.
+  function automatic void check_clearing_edges();
+    int first;
+    for (int unit = 0; unit < 2; unit++) begin
+      if (!cde_tb_macros::clearing[unit])
+        continue;
+      clearing_edges++;
+      first = (unit == 0) ? cde_tb_macros::FIRST_HISTORY : cde_tb_macros::FIRST_LAG_BANK;
+      for (int id = first; id < ((unit == 0) ? cde_tb_macros::FIRST_LAG_BANK : cde_tb_macros::MACROS); id++) begin
+        if (!cde_tb_macros::access[id])
+          continue;
+        clearing_accesses++;
+        enable_fail(id, $sformatf("%s at address %0d on the edge that clears the unit",
+                                  cde_tb_macros::write[id] ? "written" : "read", cde_tb_macros::address[id]));
+      end
+    end
+  endfunction
+
   // Outside a pass only a LAG_VALUE read may read one lag bank, once.
   function automatic void check_idle_macros();
     for (int id = 0; id < 10; id++) begin
@@ -1163,9 +1209,17 @@ module cde_tb;
   end
 
   // A core reset may still let an access set up before it happen on its
-  // first edge, and none after that.
+  // first edge, and none after that, but only where the unit's clock ran in
+  // the cycle before.
   always @(negedge clk) begin
     if (enable_reset_edges > 0) begin
+      if (enable_reset_edges == 1) begin
+        for (int id = 0; id < 10; id++)
+          if (enables_on && cde_tb_macros::access[id] && !clocked_q[id] && cde_tb_macros::held[id])
+            check_stale_access(id);
+        stop_kind = "a core reset";
+        stop_edge = cycle;
+      end
       for (int id = 0; id < 10; id++)
         if (enables_on && enable_reset_edges > 1 && cde_tb_macros::access[id])
           enable_fail(id, $sformatf("accessed on edge %0d of a core reset", enable_reset_edges));
@@ -1181,6 +1235,8 @@ module cde_tb;
       lag_index_written = (request_open && request_write && request_address == REG_LAG_INDEX) ?
                           int'(request_data[9:0]) : 0;
     end else begin
+      if (enables_on)
+        check_clearing_edges();
       if (enables_on && !enable_hold) begin
         for (int id = 0; id < 10; id++)
           if (cde_tb_macros::unknown[id])
@@ -1196,6 +1252,10 @@ module cde_tb;
           check_idle_macros();
         end
       end
+      if (sts_busy !== 1'b1 && enable_busy_q === 1'b1) begin
+        stop_kind = (sts_done === 1'b1) ? "a normal end" : (sts_error === 1'b1) ? "a framing error" : "an ABORT";
+        stop_edge = cycle;
+      end
       if (sts_busy === 1'b1 && enable_busy_q !== 1'b1) begin
         enable_restart(1'b0);
         enable_sweeps = (sweeps_written < 0) ? -1 : sweeps_written + 1;
@@ -1858,6 +1918,27 @@ module cde_tb;
     finish_pass(1'b0, 1'b1, LAG_SOME, "stall of 2500 cycles");
   endtask
 
+  // ARM with ABORT during a pass, which starts the pass of slot 1 in the
+  // same cycle. The spectrum pauses around the write, so that no start can
+  // reach the capture between the arm and the moment we see its cfg_ack.
+  task automatic arm_with_abort(input string what);
+    stream_hold = 1'b1;
+    clk_wait(2);
+    clear_events();
+    next_slot = 1;
+    pass_slot = 1;
+    pass_factor = 1;
+    pass_sweeps = setting(1, FIELD_SWEEPS) + 1;
+    reg_write(REG_CONTROL, CONTROL_ARM | CONTROL_ABORT);
+    arm_edge_low = raise_edge;
+    arm_edge_high = ack_edge;
+    check_true(what, sts_busy === 1'b1 && busy_fall_edge < 0 && error_rise_edge < 0 && done_rise_edge < 0,
+               $sformatf("expected BUSY to stay set, busy %b, fell at cycle %0d", sts_busy, busy_fall_edge));
+    case_go = 1'b1;
+    stream_hold = 1'b0;
+    #0.2;
+  endtask
+
   task automatic test_control();
     logic [31:0] status;
     logic [15:0] unmapped [$];
@@ -1865,6 +1946,8 @@ module cde_tb;
     logic [31:0] rw_masks [6] = '{32'h3FF, 32'h3FF, 32'h1F, 32'h7FF, 32'hFFFF, 32'h3FF};
     logic [15:0] rw_addresses [6] = '{REG_UPPER_FIRST, REG_LOWER_FIRST, REG_SHIFT, REG_SWEEPS, REG_SCALE, REG_LAG_INDEX};
     logic [31:0] rw_values [6];
+    longint lead;
+    longint sweep_start;
     watchdog_ns = 2_000_000.0;
     startup();
     check_reset_values("after the first reset");
@@ -1932,27 +2015,11 @@ module cde_tb;
     clk_wait(3 * BEATS);
     check_true("ABORT: no new pass", sts_busy === 1'b0 && busy_rises == 1, "sts_busy rose again");
 
-    // ARM with ABORT during a pass: the new pass starts in the same cycle.
-    // The spectrum pauses around the write, so that no start can reach the
-    // capture between the arm and the moment we see its cfg_ack.
+    // ARM with ABORT during a pass
     arm_pass(0, 1, 300);
     clk_wait(1500 + $urandom_range(3000));
     write_settings(1, 1);
-    stream_hold = 1'b1;
-    clk_wait(2);
-    clear_events();
-    next_slot = 1;
-    pass_slot = 1;
-    pass_factor = 1;
-    pass_sweeps = setting(1, FIELD_SWEEPS) + 1;
-    reg_write(REG_CONTROL, CONTROL_ARM | CONTROL_ABORT);
-    arm_edge_low = raise_edge;
-    arm_edge_high = ack_edge;
-    check_true("ARM with ABORT", sts_busy === 1'b1 && busy_fall_edge < 0 && error_rise_edge < 0 && done_rise_edge < 0,
-               $sformatf("expected BUSY to stay set, busy %b, fell at cycle %0d", sts_busy, busy_fall_edge));
-    case_go = 1'b1;
-    stream_hold = 1'b0;
-    #0.2;
+    arm_with_abort("ARM with ABORT during a pass");
     finish_pass(1'b1, 1'b0, LAG_SOME, "ARM with ABORT during a pass");
 
     // ARM with ABORT while idle arms
@@ -1965,6 +2032,22 @@ module cde_tb;
     check_true("ARM with ABORT while idle", busy_rise_edge >= 0, "sts_busy did not rise");
     finish_pass(1'b0, 1'b0, LAG_NONE, "ARM with ABORT while idle");
 
+    // ARM with ABORT in mid-sweep, where a lag bank write is set up in
+    // every cycle at 32 and 64 lanes. The write acts about 40 cycles after
+    // its raise.
+    lead = sweep_lead();
+    arm_pass(0, 1, 300);
+    write_settings(1, 1);
+    wait (first_start_edge >= 0);
+    sweep_start = first_start_edge + lead;
+    if (sweep_start + sweep_cycles() / 2 - 40 > cycle)
+      clk_wait(sweep_start + sweep_cycles() / 2 - 40 - cycle);
+    arm_with_abort("ARM with ABORT in mid-sweep");
+    check_true("ARM with ABORT in mid-sweep: timing", arm_edge_low > sweep_start && arm_edge_high < sweep_start +
+               sweep_cycles(), $sformatf("the write from cycle %0d to %0d missed the sweep from cycle %0d",
+               arm_edge_low, arm_edge_high, sweep_start));
+    finish_pass(1'b1, 1'b0, LAG_SOME, "ARM with ABORT in mid-sweep");
+
     // a one-sweep pass after a pass with other data: every lag is the new case's
     load_case(0, "lag_m203_4sweeps");
     run_pass(0, LAG_NONE, "four sweeps of lag -203");
@@ -2326,6 +2409,17 @@ module cde_tb;
     arm_edge_high = busy_rise_edge;
     finish_pass(1'b0, 1'b0, LAG_NONE, "ARM held across a register port reset");
 
+    // ABORT in mid-sweep, then a core reset once the clock gates have closed
+    arm_pass(1, 1, 300);
+    wait (first_start_edge >= 0);
+    clk_wait(SWEEP_LEAD + sweep_cycles() / 2);
+    reg_write(REG_CONTROL, CONTROL_ABORT);
+    check_value("ABORT before a core reset: status pins error, done, busy", {29'h0, sts_error, sts_done, sts_busy},
+                32'h0);
+    clk_wait(20 + $urandom_range(100));
+    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+    reg_expect(REG_STATUS, 32'h0, "core reset after an ABORT: STATUS");
+
     // both resets in mid-pass and mid-transfer, then a new pass
     arm_pass(1, 1, 300);
     clk_wait(1000 + $urandom_range(2000));
diff --git a/tb/cde_tb_enables.sv b/tb/cde_tb_enables.sv
index c885282..68bce48 100644
--- a/tb/cde_tb_enables.sv
+++ b/tb/cde_tb_enables.sv
@@ -25,9 +25,27 @@ module cde_tb_macro_probe #(
 
 endmodule
 
+// pass_clear as the unit's own clock takes it
+module cde_tb_clear_probe #(
+  parameter int UNIT = 0
+) (
+  input logic clk,
+  input logic pass_clear
+);
+
+  initial
+    cde_tb_macros::enlist_unit(UNIT);
+
+  always @(posedge clk)
+    cde_tb_macros::note_clear(UNIT, pass_clear);
+
+endmodule
+
 bind fakeram_32x46 cde_tb_macro_probe #(.KIND(0), .ADDRESS_BITS(5)) enable_probe (
   .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
 bind fakeram7_64x256 cde_tb_macro_probe #(.KIND(1), .ADDRESS_BITS(6)) enable_probe (
   .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
 bind fakeram7_256x32 cde_tb_macro_probe #(.KIND(2), .ADDRESS_BITS(8)) enable_probe (
   .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
+bind cde_history cde_tb_clear_probe #(.UNIT(0)) clear_probe (.clk(clk), .pass_clear(pass_clear));
+bind cde_lag_accum cde_tb_clear_probe #(.UNIT(1)) clear_probe (.clk(clk), .pass_clear(pass_clear));
diff --git a/tb/runs.txt b/tb/runs.txt
index ac28533..468601f 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -13,8 +13,10 @@
 +test=formats +seed=12
 +test=control +seed=13
 +test=framing +seed=14
++test=lag_banks +seed=15
 # 64 lanes, built with CDE_TB_LANES=64
 +test=workload +seed=21
 +test=formats +seed=22
 +test=control +seed=23
 +test=framing +seed=24
++test=lag_banks +seed=25
diff --git a/tests/mutants/cde_lag_path.sv b/tests/mutants/cde_lag_path.sv
index a696da7..ae5b48b 100644
--- a/tests/mutants/cde_lag_path.sv
+++ b/tests/mutants/cde_lag_path.sv
@@ -1,5 +1,5 @@
-// Sweep control, correlator and lag accumulator joined as in the top, one
-// clock and one reset for all three.
+// Sweep control, correlator and lag accumulator joined as in the top, on one
+// clock that never stops and one reset for all three.
 module cde_lag_path #(
   parameter  int LANES = 32,
   localparam int LAGS = (LANES == 64) ? 2 : 1
@@ -138,6 +138,7 @@ module cde_lag_path #(
     .clk             (clk),
     .rst             (rst),
     .pass_clear      (pass_clear),
+    .access_next     (1'b1),
     .lag_valid       (lag_valid),
     .lag_index       (lag_index),
     .lag_first       (lag_first),
