sweep_control: drop a chain whose flush reaches the top in the closing cycle (DR-18)
sweep_control: hold the credit counts clear for the two cycles after a start (DR-17)

diff --git a/rtl/sweep_control.sv b/rtl/sweep_control.sv
index 382f5c4..772bb59 100644
--- a/rtl/sweep_control.sv
+++ b/rtl/sweep_control.sv
@@ -62,6 +62,13 @@ module sweep_control
   localparam int GUARD_CYCLES = 6;
   localparam int GUARD_WIDTH = $clog2(GUARD_CYCLES + 1);
 
+  // The partition flushes its buffer two cycles after the top disarms it,
+  // and the credits of its last writes arrive two cycles later again. A
+  // start taken in the cycle after the disarm would count them, so the count
+  // is held clear for two cycles after a start. The first credit of the new
+  // sweep arrives later than that.
+  localparam int START_GUARD_CYCLES = 2;
+
   logic [7:0] marker_in;
   logic [7:0] credit_in;
   logic [7:0] flush_in;
@@ -106,6 +113,7 @@ module sweep_control
   logic advance_now;
   logic last_advance;
   logic [7:0] overflow_rise;
+  logic [7:0] starting;
   logic [7:0] stall_drop;
   logic [7:0] drop;
   logic [7:0] skip_now;
@@ -293,15 +301,19 @@ module sweep_control
   end
 
   // drop chains that stall or flush
+  // A flush in the closing cycle has already emptied the buffer behind the
+  // marker, so the chain is dropped with the start instead of being started
+  // with no credit and stalling the field for DROP_CYCLES.
   assign overflow_rise = deskew_overflow_in & ~deskew_overflow_previous;
-  assign drop = aligned & (stall_drop | flush_in | overflow_rise);
+  assign starting = {8{close_now}} & marker_armed;
+  assign drop = (aligned | starting) & (stall_drop | flush_in | overflow_rise);
   assign skip_now = ({8{close_now}} & ~marker_armed) | (aligned & stall_drop);
 
   always_ff @(posedge clk) begin
     if (rst | ~sweep_armed) begin
       aligned <= '0;
     end else if (close_now) begin
-      aligned <= marker_armed;
+      aligned <= marker_armed & ~drop;
     end else if (last_advance) begin
       aligned <= '0;
     end else begin
@@ -342,6 +354,8 @@ module sweep_control
         guard[chain] <= '0;
       end else if (skip_now[chain]) begin
         guard[chain] <= GUARD_WIDTH'(GUARD_CYCLES);
+      end else if (start_go) begin
+        guard[chain] <= GUARD_WIDTH'(START_GUARD_CYCLES);
       end else if (guard[chain] != '0) begin
         guard[chain] <= guard[chain] - 1'b1;
       end
