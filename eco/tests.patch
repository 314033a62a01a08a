Testbench: play several cases in one run (+tests=a,b,c), each from a full reset, and follow a start
that the case expects refused as the sweep ends
Runs: the reset_window and restart cases in two of the twelve runs of the top and of the partition
Partition bench: one aln_flush pulse for every lane reset, a second bench of the partition's sign-off

diff --git a/design.json b/design.json
index de5167d..45f8e0c 100644
--- a/design.json
+++ b/design.json
@@ -114,11 +114,11 @@
       "+test=workload",
       "+test=passes +stall=25 +pause=97 +seed=2",
       "+test=skew +pause=89 +seed=3",
-      "+test=tolerance +seed=4",
+      "+tests=tolerance,reset_window/close_early_3,reset_window/close_early_2,reset_window/close_early_1,reset_window/close_exact,reset_window/close_late_1,reset_window/close_late_2,reset_window/close_late_3,reset_window/window_slot_0,reset_window/window_slot_4 +seed=4",
       "+test=faults +stall=25 +pause=53 +seed=5",
       "+test=rearm +pause=71 +seed=6",
       "+test=resets +stall=10 +seed=7",
-      "+test=reset_all +verilator+rand+reset+2 +seed=8",
+      "+tests=reset_all,restart/disarm_minus_1,restart/disarm,restart/disarm_plus_1,restart/disarm_plus_2,restart/disarm_plus_3 +verilator+rand+reset+2 +seed=8",
       "+test=conflicts +stall=50 +seed=9",
       "+test=fullscale +pause=61 +seed=10",
       "+test=overflow +fast_lane=7 +seed=11",
diff --git a/designs/rxss_chain.json b/designs/rxss_chain.json
index ac0e179..7b59e7c 100644
--- a/designs/rxss_chain.json
+++ b/designs/rxss_chain.json
@@ -70,11 +70,11 @@
       "+test=workload",
       "+test=passes +stall=25 +pause=97 +seed=2",
       "+test=skew +pause=89 +seed=3",
-      "+test=tolerance +seed=4",
+      "+tests=tolerance,reset_window/close_early_3,reset_window/close_early_2,reset_window/close_early_1,reset_window/close_exact,reset_window/close_late_1,reset_window/close_late_2,reset_window/close_late_3,reset_window/window_slot_0,reset_window/window_slot_4 +seed=4",
       "+test=faults +stall=25 +pause=53 +seed=5",
       "+test=rearm +pause=71 +seed=6",
       "+test=resets +stall=10 +seed=7",
-      "+test=reset_all +verilator+rand+reset+2 +seed=8",
+      "+tests=reset_all,restart/disarm_minus_1,restart/disarm,restart/disarm_plus_1,restart/disarm_plus_2,restart/disarm_plus_3 +verilator+rand+reset+2 +seed=8",
       "+test=conflicts +stall=50 +seed=9",
       "+test=fullscale +pause=61 +seed=10",
       "+test=overflow +fast_lane=7 +seed=11",
diff --git a/signoff/rxss_chain.toml b/signoff/rxss_chain.toml
index 6930b56..cd18759 100644
--- a/signoff/rxss_chain.toml
+++ b/signoff/rxss_chain.toml
@@ -84,3 +84,11 @@ reason = "DLLx1 lockup latches that the scan stitch puts where a chain passes be
 what = "constant_output"
 names = ["rec_data[63]", "rec_data[62]", "rec_data[61]", "rec_data[60]", "rec_data[15]", "rec_data[14]", "rec_data[4]", "rec_data[3]"]
 reason = "zero by the record format: the scaled window energy has 28 bits, the peak delay 6 bits, and bits 4:3 are reserved zero"
+
+# The top's bench cannot see the partition's own ports, so a second bench
+# drives rxss_chain alone and checks that every lane reset gives exactly one
+# aln_flush pulse (the interface, Partition ports).
+[[extra_bench]]
+top = "chain_flush_tb"
+files = ["tests/chain_flush_tb.sv"]
+plusargs = ["+seed=1", "+seed=2"]
diff --git a/tb/rxss_tb.sv b/tb/rxss_tb.sv
index 7d6c91a..d14091a 100644
--- a/tb/rxss_tb.sv
+++ b/tb/rxss_tb.sv
@@ -46,6 +46,7 @@ module rxss_tb;
   localparam logic [7:0] REG_UNLISTED = 8'h0A;
   localparam logic [31:0] ID_VALUE = 32'h5258_5353;
   localparam logic [31:0] COMMAND_START = 32'd1;
+  localparam logic [31:0] START_REFUSED_AT_END = 32'd2;
   localparam logic [31:0] COMMAND_DUMP = 32'd2;
   localparam logic [31:0] REFUSAL_BITS = 32'h0000_0F00;
 
@@ -136,7 +137,11 @@ module rxss_tb;
 
   // run options
   string test_name = "";
+  string case_root = "";
   string case_folder = "";
+  string case_names [$];
+  real case_origin_ns = 0.0;
+  int case_index = 0;
   real core_period_ns = 1.0;
   int seed = 1;
   int stall_percent = 0;
@@ -170,6 +175,7 @@ module rxss_tb;
   real launch_ns [LANES * MAX_LINES];
   int launch_cycle [LANES * MAX_LINES];
   int lane_line [LANES] = '{default: -1};
+  bit lanes_go = 1'b0;
   bit streams_go = 1'b0;
   real lane_first_ns [LANES] = '{default: 0.0};
   event lane0_launched;
@@ -197,6 +203,7 @@ module rxss_tb;
 
   // sweep that the bench expects to run
   bit sweep_active = 1'b0;
+  bit refuse_next_start = 1'b0;
   real sweep_end_ns = 0.0;
   int sweep_first_field = 0;
   int next_field = 0;
@@ -261,11 +268,12 @@ module rxss_tb;
     real nominal_ns;
     real target_ns;
     real half_ns;
-    lane_first_ns[lane] = STREAM_ORIGIN_NS + skew_ns[lane] + real'($urandom_range(250, 0)) / 1000.0;
+    lane_first_ns[lane] = case_origin_ns + STREAM_ORIGIN_NS + skew_ns[lane] + real'($urandom_range(250, 0)) / 1000.0;
     wander_ns = 2500.0 + real'($urandom_range(2500, 0));
     angle = TWO_PI * real'($urandom_range(999, 0)) / 1000.0;
-    nominal_ns = lane_first_ns[lane] - LANE_PERIOD_NS * $floor(lane_first_ns[lane] / LANE_PERIOD_NS) + LANE_PERIOD_NS;
-    forever begin
+    nominal_ns = lane_first_ns[lane] - LANE_PERIOD_NS * $floor((lane_first_ns[lane] - case_origin_ns) / LANE_PERIOD_NS)
+                 + LANE_PERIOD_NS;
+    while (lanes_go) begin
       target_ns = nominal_ns;
       if (drift) begin
         target_ns = nominal_ns + WANDER_AMPLITUDE_NS * $sin(TWO_PI * nominal_ns / wander_ns + angle);
@@ -280,6 +288,7 @@ module rxss_tb;
       end
       nominal_ns = nominal_ns + half_ns;
     end
+    lane_clock[lane] = 1'b0;
   endtask
 
   // run end
@@ -432,50 +441,56 @@ module rxss_tb;
 
   // Give every lane its own processes, since an edge on a variable array index
   // inside an automatic task is not followed by Verilator.
-  bit lanes_go = 1'b0;
-
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     real drive_ns = 0.0;
     int line = 0;
 
+    // run the clock while the case runs
     initial begin
-      wait (lanes_go);
-      fork
+      forever begin
+        wait (lanes_go);
         run_lane_clock(lane);
-      join_none
-
-      // find the edge of the lane's first line
-      wait (streams_go);
-      drive_ns = 0.1 + real'($urandom_range(700, 0)) / 1000.0;
-      @(posedge lane_clock[lane]);
-      while ($realtime < lane_first_ns[lane] - LANE_PERIOD_NS / 2.0) begin
-        @(posedge lane_clock[lane]);
       end
+    end
 
-      // Present each line a little after its launch edge, inside the lane input window.
+    initial begin
       forever begin
 
-        // Idle every lane for one clock before the same stream lines, so that the
-        // skews stay as the case has them while the elastic buffers run empty.
-        // Pause only between two valid lines, since two idle clocks in a row can
-        // drop a chain from its field.
-        if (paused_before(lane, line)) begin
-          #(drive_ns);
-          lane_word[lane] = '0;
+        // find the edge of the lane's first line
+        wait (streams_go);
+        drive_ns = 0.1 + real'($urandom_range(700, 0)) / 1000.0;
+        line = 0;
+        @(posedge lane_clock[lane]);
+        while ($realtime < lane_first_ns[lane] - LANE_PERIOD_NS / 2.0) begin
           @(posedge lane_clock[lane]);
         end
-        if (line < MAX_LINES) begin
-          launch_ns[lane * MAX_LINES + line] = $realtime;
-          launch_cycle[lane * MAX_LINES + line] = core_cycle;
-        end
-        #(drive_ns);
-        lane_word[lane] = (line < line_count) ? stream[lane * MAX_LINES + line] : '0;
-        lane_line[lane] = line;
-        if (lane == 0) begin
-          -> lane0_launched;
+
+        // Present each line a little after its launch edge, inside the lane input window.
+        while (streams_go) begin
+
+          // Idle every lane for one clock before the same stream lines, so that the
+          // skews stay as the case has them while the elastic buffers run empty.
+          // Pause only between two valid lines, since two idle clocks in a row can
+          // drop a chain from its field.
+          if (paused_before(lane, line)) begin
+            #(drive_ns);
+            lane_word[lane] = '0;
+            @(posedge lane_clock[lane]);
+          end
+          if (line < MAX_LINES) begin
+            launch_ns[lane * MAX_LINES + line] = $realtime;
+            launch_cycle[lane * MAX_LINES + line] = core_cycle;
+          end
+          #(drive_ns);
+          lane_word[lane] = (line < line_count) ? stream[lane * MAX_LINES + line] : '0;
+          lane_line[lane] = line;
+          if (lane == 0) begin
+            -> lane0_launched;
+          end
+          line++;
+          @(posedge lane_clock[lane]);
         end
-        line++;
-        @(posedge lane_clock[lane]);
+        lane_word[lane] = '0;
       end
     end
   end
@@ -637,7 +652,11 @@ module rxss_tb;
         commands_sent++;
         starts_sent++;
         start_ack_ns.push_back($realtime);
-        if (follow_start() && !port_held) begin
+        // A start written just before the disarm is refused, although the
+        // report has left, so the case marks it and the sweep is not followed.
+        if (refuse_next_start) begin
+          refuse_next_start = 1'b0;
+        end else if (follow_start() && !port_held) begin
           register_queue.push_front(make_op(OP_READ_CHECK, REG_STATUS, 32'h1, 32'h1, 0, "SWEEP_RUNNING after a start"));
         end
       end else if (value == COMMAND_DUMP) begin
@@ -965,7 +984,9 @@ module rxss_tb;
       end
       case (kind)
         EVENT_START: begin
-          note($sformatf("event %0d: start command, line %0d", index, at_line));
+          note($sformatf("event %0d: start command, line %0d%s", index, at_line,
+                         pick(argument == START_REFUSED_AT_END, ", refused as the sweep ends", "")));
+          refuse_next_start = argument == START_REFUSED_AT_END;
           queue_op(OP_WRITE, REG_COMMAND, COMMAND_START, '0, 0, "start command");
         end
         EVENT_DUMP: begin
@@ -1527,34 +1548,75 @@ module rxss_tb;
     end
   endtask
 
-  // main sequence
-
-  real watchdog_ns = 0.0;
-
-  initial begin
+  // Return every record of the bench to its state at power-up, ahead of the next case.
+  function automatic void clear_case();
+    lane_line = '{default: -1};
+    ready_held = 1'b0;
+    commands_sent = 0;
+    starts_sent = 0;
+    abandoned_accesses = 0;
+    frame_length = 0;
+    reports_received = 0;
+    dumps_received = 0;
+    frames_dropped = 0;
+    bench_dump = 1'b0;
+    last_report_cycle = 0;
+    loose_entries = 0;
+    grow_chain = -1;
+    tolerance_measured = 1'b0;
+    tolerance_samples = 0;
+    start_ack_ns.delete();
+    sweep_active = 1'b0;
+    refuse_next_start = 1'b0;
+    sweep_end_ns = 0.0;
+    sweep_first_field = 0;
+    next_field = 0;
+    dumps_taken = 0;
+    predicted_refusals = '0;
+    status_checked_by_events = 1'b0;
+    fast_done = 1'b0;
+    port_held = 1'b0;
+    held_valid = 1'b0;
+    set_defaults();
+  endfunction
 
-    // read options
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
+  // Stop the streams and the lane clocks, then hold every reset, so that the
+  // next case starts from the same state as the first.
+  task automatic end_case();
+    streams_go = 1'b0;
+    #(4.0 * LANE_PERIOD_NS);
+    lanes_go = 1'b0;
+    #(4.0 * LANE_PERIOD_NS);
+    monitors_on = 1'b0;
+    rst_core_n = 1'b0;
+    rst_cfg_n = 1'b0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_reset_n[lane] = 1'b0;
     end
-    if (!$value$plusargs("cases=%s", case_folder)) begin
-      case_folder = "tests/cases";
+  endtask
+
+  // Split a list of case names at its commas.
+  function automatic void split_names(input string list);
+    int first;
+    first = 0;
+    for (int index = 0; index <= list.len(); index++) begin
+      if (index == list.len() || list.getc(index) == ",") begin
+        if (index > first) begin
+          case_names.push_back(list.substr(first, index - 1));
+        end
+        first = index + 1;
+      end
     end
-    case_folder = {case_folder, "/", test_name};
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("stall=%d", stall_percent));
-    void'($value$plusargs("show=%d", shown_mismatches));
-    void'($value$plusargs("pause=%d", pause_every));
-    shown_errors = shown_errors + shown_mismatches;
-    void'($value$plusargs("fast_lane=%d", fast_lane));
-    void'($value$plusargs("fast_period_ns=%f", fast_period_ns));
+  endfunction
+
+  // Play one case from power-up and check it as a run of its own.
+  task automatic run_case();
+    int errors_before;
+    errors_before = error_count;
+    clear_case();
     void'($urandom(seed));
-    set_defaults();
     note($sformatf("test %s, seed %0d, res_ready stalls %0d%%, lane pause every %0d lines, core period %0.3f ns",
                    test_name, seed, stall_percent, pause_every, core_period_ns));
-    if (fast_lane >= LANES || (fast_lane >= 0 && (fast_period_ns <= 1.0 || fast_period_ns >= LANE_PERIOD_NS))) begin
-      give_up($sformatf("fast lane %0d at %0.3f ns is not usable", fast_lane, fast_period_ns));
-    end
 
     load_case();
     if (test_name == "tolerance") begin
@@ -1572,9 +1634,12 @@ module rxss_tb;
     end
     fork
       begin
+        automatic int watched = case_index;
         #(watchdog_ns);
-        give_up($sformatf("watchdog: run not finished after %0.0f ns, %0d of %0d reports and %0d of %0d dumps",
-                          watchdog_ns, reports_received, reports_expected, dumps_received, dumps_expected));
+        if (case_index == watched) begin
+          give_up($sformatf("watchdog: run not finished after %0.0f ns, %0d of %0d reports and %0d of %0d dumps",
+                            watchdog_ns, reports_received, reports_expected, dumps_received, dumps_expected));
+        end
       end
     join_none
 
@@ -1589,9 +1654,6 @@ module rxss_tb;
     monitors_on = 1'b1;
 
     // check reset values
-    fork
-      register_worker();
-    join_none
     queue_op(OP_READ_CHECK, REG_ID, ID_VALUE, 32'hFFFF_FFFF, 0, "first access after power-up");
     queue_op(OP_READ_CHECK, REG_UNLISTED, 32'h0, 32'hFFFF_FFFF, 0, "unlisted address");
     queue_op(OP_READ_CHECK, REG_STATUS, 32'h0, 32'hFFFF_FFFF, 0, "STATUS after power-up");
@@ -1610,11 +1672,11 @@ module rxss_tb;
     end
 
     // play the streams and the events
-    if ($realtime > STREAM_ORIGIN_NS - 100.0) begin
-      give_up($sformatf("programming ran until %0.1f ns, past the stream start", $realtime));
+    if ($realtime > case_origin_ns + STREAM_ORIGIN_NS - 100.0) begin
+      give_up($sformatf("programming ran until %0.1f ns, past the stream start", $realtime - case_origin_ns));
     end
     streams_go = 1'b1;
-    #(STREAM_ORIGIN_NS - $realtime);
+    #(case_origin_ns + STREAM_ORIGIN_NS - $realtime);
     note("streams start");
     if (fast_lane >= 0) begin
       fork
@@ -1673,6 +1735,60 @@ module rxss_tb;
     end
     note($sformatf("%0d reports, %0d dumps, %0d frames dropped by resets, %0d core cycles", reports_received,
                    dumps_received, frames_dropped, core_cycle));
+    note($sformatf("case %s: %s", test_name,
+                   pick(error_count == errors_before, "pass", $sformatf("%0d errors", error_count - errors_before))));
+  endtask
+
+  // main sequence
+
+  real watchdog_ns = 0.0;
+
+  initial begin
+
+    // A run plays the cases of +tests=a,b,c one after another, each from a
+    // full reset, and fails if any of them fails.
+    if ($value$plusargs("tests=%s", test_name)) begin
+      split_names(test_name);
+    end else if ($value$plusargs("test=%s", test_name)) begin
+      case_names.push_back(test_name);
+    end else begin
+      case_names.push_back("workload");
+    end
+    if (!$value$plusargs("cases=%s", case_root)) begin
+      case_root = "tests/cases";
+    end
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("stall=%d", stall_percent));
+    void'($value$plusargs("show=%d", shown_mismatches));
+    void'($value$plusargs("pause=%d", pause_every));
+    shown_errors = shown_errors + shown_mismatches;
+    void'($value$plusargs("fast_lane=%d", fast_lane));
+    void'($value$plusargs("fast_period_ns=%f", fast_period_ns));
+    if (case_names.size() == 0) begin
+      give_up("+tests names no case");
+    end
+    if (fast_lane >= LANES || (fast_lane >= 0 && (fast_period_ns <= 1.0 || fast_period_ns >= LANE_PERIOD_NS))) begin
+      give_up($sformatf("fast lane %0d at %0.3f ns is not usable", fast_lane, fast_period_ns));
+    end
+    fork
+      register_worker();
+    join_none
+
+    // Start each case on a whole cfg_clk period. With the 1 ns core period
+    // every case then sees the clocks in the phases of a run of its own.
+    for (case_index = 0; case_index < case_names.size(); case_index++) begin
+      test_name = case_names[case_index];
+      case_folder = {case_root, "/", test_name};
+      if (case_index > 0) begin
+        end_case();
+        case_origin_ns = CFG_PERIOD_NS * $ceil($realtime / CFG_PERIOD_NS);
+        #(case_origin_ns - $realtime);
+      end
+      run_case();
+    end
+    if (case_names.size() > 1) begin
+      note($sformatf("%0d cases played, %0d errors in all", case_names.size(), error_count));
+    end
     finish_run();
   end
 
diff --git a/tests/chain_flush_tb.sv b/tests/chain_flush_tb.sv
new file mode 100644
index 0000000..f65c2fc
--- /dev/null
+++ b/tests/chain_flush_tb.sv
@@ -0,0 +1,226 @@
+// Lane reset flush bench, partition level
+
+module chain_flush_tb;
+
+  localparam real LANE_PERIOD_NS = 1000.0 / 440.0;
+  localparam real RESET_NS = 60.0;
+  localparam real SETTLE_NS = 1500.0;
+  localparam int FIELD_WORDS = 768;
+  localparam int FIELD_ENTRIES = 1536;
+  localparam int LANE_RESETS = 8;
+  localparam int FLUSH_LIMIT_CYCLES = 8;
+
+  logic lane_rclk = 1'b0;
+  logic rst_lane_n = 1'b0;
+  logic lane_valid = 1'b0;
+  logic lane_start = 1'b0;
+  logic [63:0] lane_data = '0;
+  logic core_clk = 1'b0;
+  logic rst_core_n = 1'b0;
+  logic scan_clk = 1'b0;
+  logic scan_en = 1'b0;
+  logic test_mode = 1'b0;
+  logic [3:0] scan_in = '0;
+  logic [3:0] scan_out;
+  logic ctl_enable = 1'b1;
+  logic [11:0] ctl_slot_length = 12'd384;
+  logic [11:0] ctl_window_start = 12'd256;
+  logic [6:0] ctl_window_length = 7'd64;
+  logic aln_arm = 1'b0;
+  logic aln_start = 1'b0;
+  logic aln_skip = 1'b0;
+  logic aln_advance = 1'b0;
+  logic aln_marker;
+  logic aln_credit;
+  logic aln_flush;
+  logic rec_valid;
+  logic [63:0] rec_data;
+  logic sts_elastic_overflow;
+  logic sts_deskew_overflow;
+  logic sts_lane_reset;
+
+  rxss_chain dut (.*);
+
+  // clocks
+  real core_period_ns = 1.0;
+  int seed = 1;
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", core_period_ns));
+    forever begin
+      #(core_period_ns / 2.0);
+      core_clk = ~core_clk;
+    end
+  end
+
+  initial begin
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    #(0.37);
+    forever begin
+      #(LANE_PERIOD_NS / 2.0);
+      lane_rclk = ~lane_rclk;
+    end
+  end
+
+  // stream lane words with a start marker every field
+  logic streaming = 1'b0;
+  int word_count = 0;
+
+  always @(posedge lane_rclk) begin
+    lane_valid <= streaming;
+    lane_start <= streaming && word_count % FIELD_WORDS == 0;
+    lane_data <= {$urandom, $urandom};
+    if (streaming) begin
+      word_count <= word_count + 1;
+    end
+  end
+
+  // Act as the top's alignment control for one chain. A flush clears the
+  // credit count and drops the chain, and the field then runs on without
+  // credits, as it does at the top for the other chains.
+  logic running = 1'b0;
+  int credits = 0;
+  int advances = 0;
+  bit started = 1'b0;
+  bit dropped = 1'b0;
+
+  always @(negedge core_clk) begin
+    aln_start <= 1'b0;
+    aln_advance <= 1'b0;
+    aln_arm <= running;
+    if (!running) begin
+      credits = 0;
+      started = 1'b0;
+      dropped = 1'b0;
+    end else begin
+      if (aln_flush) begin
+        credits = 0;
+        dropped = started;
+      end else if (aln_credit) begin
+        credits++;
+      end
+      if (!started && aln_marker) begin
+        aln_start <= 1'b1;
+        started = 1'b1;
+        advances = 0;
+      end else if (started && (dropped || credits > 0)) begin
+        aln_advance <= 1'b1;
+        if (!dropped) begin
+          credits--;
+        end
+        advances++;
+        if (advances == FIELD_ENTRIES) begin
+          started = 1'b0;
+          dropped = 1'b0;
+        end
+      end
+    end
+  end
+
+  // watch aln_flush
+  int error_count = 0;
+  int cycle = 0;
+  int flush_cycles = 0;
+  int reset_cycle = -1;
+  bit flush_before = 1'b0;
+  bit checking = 1'b0;
+
+  function automatic void fail(input string message);
+    error_count++;
+    if (error_count <= 20) begin
+      $display("[%11.3f ns] ERROR: %s", $realtime, message);
+    end
+  endfunction
+
+  // count fields and records
+  int starts = 0;
+  int records = 0;
+
+  always @(negedge core_clk) begin
+    starts += int'(aln_start);
+    records += int'(rec_valid);
+  end
+
+  // Sample on the falling edge, where the partition's outputs are settled.
+  always @(negedge core_clk) begin
+    cycle++;
+    if (checking && aln_flush) begin
+      flush_cycles++;
+      if (flush_before) begin
+        fail("aln_flush high for a second cycle, not a pulse");
+      end
+      if (reset_cycle < 0) begin
+        fail("aln_flush with no lane reset and no deskew overflow");
+      end else if (cycle - reset_cycle > FLUSH_LIMIT_CYCLES) begin
+        fail($sformatf("aln_flush %0d cycles after the lane reset, more than %0d", cycle - reset_cycle,
+                       FLUSH_LIMIT_CYCLES));
+      end
+    end
+    flush_before = aln_flush;
+  end
+
+  // Reset the lane at a new phase of the field each time.
+  task automatic lane_reset(input int index);
+    int flushes_before;
+    flushes_before = flush_cycles;
+    #(real'($urandom_range(3000, 0)) / 1000.0);
+    rst_lane_n = 1'b0;
+    reset_cycle = cycle;
+    #(RESET_NS);
+    rst_lane_n = 1'b1;
+    #(SETTLE_NS);
+    reset_cycle = -1;
+    if (flush_cycles - flushes_before != 1) begin
+      fail($sformatf("lane reset %0d gave %0d cycles of aln_flush, expected one pulse", index,
+                     flush_cycles - flushes_before));
+    end else begin
+      $display("[%11.3f ns] lane reset %0d: one aln_flush pulse", $realtime, index);
+    end
+  endtask
+
+  initial begin
+    fork
+      begin
+        #(200000.0);
+        fail("watchdog: bench not finished");
+        $display("BENCH FAIL");
+        $finish;
+      end
+    join_none
+
+    // power-up, then fields
+    #(100.0);
+    @(negedge core_clk);
+    rst_core_n = 1'b1;
+    rst_lane_n = 1'b1;
+    #(100.0);
+    streaming = 1'b1;
+    running = 1'b1;
+    checking = 1'b1;
+    #(SETTLE_NS);
+
+    // reset the lane across the field
+    for (int index = 0; index < LANE_RESETS; index++) begin
+      #(real'($urandom_range(FIELD_WORDS, 0)) * LANE_PERIOD_NS);
+      lane_reset(index);
+    end
+    $display("[%11.3f ns] %0d fields started, %0d records", $realtime, starts, records);
+    if (starts < LANE_RESETS) begin
+      fail($sformatf("only %0d fields started", starts));
+    end
+    if (sts_deskew_overflow || sts_elastic_overflow) begin
+      fail($sformatf("overflow flags %b%b, the bench keeps up with the lane", sts_elastic_overflow,
+                     sts_deskew_overflow));
+    end
+
+    if (error_count == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("%0d errors", error_count);
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+endmodule
