Testbench: follow a start that the case expects refused as the sweep ends
Sign-off: run the reset_window and restart cases as a second bench of the top

diff --git a/signoff/rxss_top.toml b/signoff/rxss_top.toml
index 6549512..6f5488d 100644
--- a/signoff/rxss_top.toml
+++ b/signoff/rxss_top.toml
@@ -136,3 +136,26 @@ reason = "The scan stitch puts a DLLx1 lockup latch wherever a top chain passes
 what = "constant_output"
 names = ["cfg_rdata[24]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[29]", "cfg_rdata[31]"]
 reason = "zero by the register map: bits 31:24 are zero in every register but the block identifier, whose bits 24, 26, 27, 29 and 31 are zero"
+
+# Cases of the functional ECO: lane resets around the close of the marker
+# window, and starts around the disarm. The design's bench keeps its twelve
+# runs, so these run as a second bench of the same top.
+[[extra_bench]]
+top = "rxss_tb"
+files = ["rtl/model/fakeram_256x64.sv", "tb/rxss_tb.sv"]
+plusargs = [
+  "+cases=tests/cases/reset_window +test=close_early_3 +seed=2",
+  "+cases=tests/cases/reset_window +test=close_early_2 +seed=2",
+  "+cases=tests/cases/reset_window +test=close_early_1 +seed=2",
+  "+cases=tests/cases/reset_window +test=close_exact +seed=2",
+  "+cases=tests/cases/reset_window +test=close_late_1 +seed=2",
+  "+cases=tests/cases/reset_window +test=close_late_2 +seed=2",
+  "+cases=tests/cases/reset_window +test=close_late_3 +seed=2",
+  "+cases=tests/cases/reset_window +test=window_slot_0 +seed=2",
+  "+cases=tests/cases/reset_window +test=window_slot_4 +seed=2",
+  "+cases=tests/cases/restart +test=disarm_minus_1 +seed=1",
+  "+cases=tests/cases/restart +test=disarm +seed=1",
+  "+cases=tests/cases/restart +test=disarm_plus_1 +seed=1",
+  "+cases=tests/cases/restart +test=disarm_plus_2 +seed=1",
+  "+cases=tests/cases/restart +test=disarm_plus_3 +seed=1",
+]
diff --git a/tb/rxss_tb.sv b/tb/rxss_tb.sv
index 7d6c91a..0861bc6 100644
--- a/tb/rxss_tb.sv
+++ b/tb/rxss_tb.sv
@@ -46,6 +46,7 @@ module rxss_tb;
   localparam logic [7:0] REG_UNLISTED = 8'h0A;
   localparam logic [31:0] ID_VALUE = 32'h5258_5353;
   localparam logic [31:0] COMMAND_START = 32'd1;
+  localparam logic [31:0] START_REFUSED_AT_END = 32'd2;
   localparam logic [31:0] COMMAND_DUMP = 32'd2;
   localparam logic [31:0] REFUSAL_BITS = 32'h0000_0F00;
 
@@ -197,6 +198,7 @@ module rxss_tb;
 
   // sweep that the bench expects to run
   bit sweep_active = 1'b0;
+  bit refuse_next_start = 1'b0;
   real sweep_end_ns = 0.0;
   int sweep_first_field = 0;
   int next_field = 0;
@@ -637,7 +639,11 @@ module rxss_tb;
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
@@ -965,7 +971,9 @@ module rxss_tb;
       end
       case (kind)
         EVENT_START: begin
-          note($sformatf("event %0d: start command, line %0d", index, at_line));
+          note($sformatf("event %0d: start command, line %0d%s", index, at_line,
+                         argument == START_REFUSED_AT_END ? ", refused as the sweep ends" : ""));
+          refuse_next_start = argument == START_REFUSED_AT_END;
           queue_op(OP_WRITE, REG_COMMAND, COMMAND_START, '0, 0, "start command");
         end
         EVENT_DUMP: begin
