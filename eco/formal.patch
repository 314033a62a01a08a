Deskew skip simulation and notes: expect the credit guard on a start, with task hold still undecided

diff --git a/tests/formal/README.md b/tests/formal/README.md
index 38d5ad5..9e97ebc 100644
--- a/tests/formal/README.md
+++ b/tests/formal/README.md
@@ -7,9 +7,11 @@ proof with SymbiYosys and stops at the first task whose result differs from
 the one expected. A task that times out or ends in an error counts as a
 failure. Every proof also has tasks that are expected to fail, so every run
 shows that the proof can fail and that the case it excludes can be reached.
-The claim of `deskew_skip_overflow.sby` is false, so that proof stays out of
-`make formal`. `make formal-deskew-skip` runs its expected failures and a
-simulation that reaches the case it excludes.
+The claim of `deskew_skip_overflow.sby` was false before the credit guard
+on a start was added to `sweep_control`. It is expected to hold now, but abc
+pdr has not decided it, so that proof stays out of `make formal`.
+`make formal-deskew-skip` runs its expected failures and a simulation of the
+case that used to reach the cycle it excludes.
 
 | proof | mutant | mutated line | input rule assumed | engine |
 |---|---|---|---|---|
@@ -19,7 +21,7 @@ simulation that reaches the case it excludes.
 | `bank_pipeline.sby` (`energy`) | top 7 | `rtl/bank_pipeline.sv:135`, bit 1 of the saturated energy `32'hffff_ffff` inverted | `PASS_COUNT` is at most 16 (the interface, Registers) | abc pdr |
 | `config_crossing.sby` | none | none | resets of at least six `cfg_clk` cycles, released together at power-up | abc pdr, abc bmc3 |
 | `scan_flop_shift_proof.sv` (`make formal-scan-flop`) | none | none | `scan_en` is 1 in mode `shift` (the specification, Test modes) | yosys sat, induction |
-| `deskew_skip_overflow.sby` (false) | partition 27 | `rtl/deskew_buffer.sv:107`, `overflow_event` ignores `skip` | `rst_core_n` and `rst_lane_n` asserted for at least 60 ns (the specification, Resets), `test_mode` 0, registers within their ranges (the interface, Registers) | abc bmc3, Icarus |
+| `deskew_skip_overflow.sby` (undecided) | partition 27 | `rtl/deskew_buffer.sv:107`, `overflow_event` ignores `skip` | `rst_core_n` and `rst_lane_n` asserted for at least 60 ns (the specification, Resets), `test_mode` 0, registers within their ranges (the interface, Registers) | abc bmc3, Icarus |
 
 ## Held word of the deskew buffer
 
@@ -96,8 +98,8 @@ start or skip and counts the same advances. Commands, `link_busy`,
 resets are held for at least 60 core cycles, and the registers stay within
 their ranges.
 
-The claim is false, and the cycle is reached with legal lanes and register
-values. It rested on the argument that a skip comes at the window close to a
+Without the credit guard on a start the claim is false, and the cycle is
+reached with legal lanes and register values. It rested on the argument that a skip comes at the window close to a
 chain that shows no marker, or to an aligned chain whose credit count has been
 zero for `DROP_CYCLES` cycles, so that the buffer was empty a few cycles
 before. Both cases hold only while the top's count equals the entries that
@@ -113,18 +115,17 @@ that field and shows no marker. The next window then closes on another
 chain's count and skips the chain in the cycle of a write into its full
 buffer.
 
-`deskew_skip_overflow_restart.sv` reaches that cycle in simulation. It runs
+`deskew_skip_overflow_restart.sv` reached that cycle in simulation. It runs
 `sweep_control` with partitions 0 and 1 and their RTL elastic buffers, with
 `SLOT_LENGTH` 1024, `WINDOW_START` 256 and `WINDOW_LENGTH` 64. Both lanes run
 at 440 MHz and send fields back to back. Lane 1 starts four words before
 lane 0, and its clock runs 1.2 ns behind lane 0's. Lane 0 idles for two
 single clocks, 10 and 6 words before the end of the second sweep's first
 field. The first sweep has one sector and gets `ranker_done` early, and the
-second sweep, of two sectors, is started in the cycle after the first one
-disarms the chains. `make formal-deskew-skip` runs
-it once with the RTL and once with mutant 27 in both partitions, and fails
-unless both reach the cycle and only the mutant sets chain 0's overflow flag.
-On the RTL of commit `1c30f99` it printed:
+second sweep, of two sectors, is started `+take_after=N` cycles after the
+first disarmed cycle (1 by default). On the RTL of commit `1c30f99` the top's
+count of chain 0 stayed two above the buffer, and a skip met a write into
+the full buffer:
 
 ```
 restart: cycle 4984, chains disarmed in cycle 4979 and armed again, chain 0 buffer 0 entries, top count 2
@@ -134,22 +135,35 @@ restart: cycle 14301, skip of chain 0 with 32 entries, write request 1
 restart: deskew overflow flags 00, CHAIN_FLAGS 000001
 ```
 
-With the mutant, chain 0's flag is 1 and `CHAIN_FLAGS` reads 010001, so the
-mutant is visible at the top in this case. Each run takes about 6 seconds.
-The cycle depends on the exact lane phases: with lane 1 0.9 ns behind lane 0
+With mutant 27, chain 0's flag was 1 and `CHAIN_FLAGS` read 010001. The
+cycle depends on the exact lane phases: with lane 1 0.9 ns behind lane 0
 instead of 1.2 ns, the skip came one cycle early, with 32 entries and no
 write.
 
-One question was not checked. The simulation drives `ranker_done` and
-`link_busy` of `sweep_control` directly, and no run of the top was made. In
-the top a sweep ends only after the beam report has been selected, and the
-record crossbar reports the last field written after its slot-7 records,
-which leave at the end of the window. With `SLOT_LENGTH` 1024 the window of
-slot 7 ends 352 advances before the field does, so the beam report can
-probably be sent before the chains are disarmed, and a start written at the
-right time would then be taken in the cycle after the disarm.
+`sweep_control` now loads each chain's credit guard with two cycles on a
+start, so the credits of writes that the partition flushes on the disarm
+are not counted. `make formal-deskew-skip` runs the simulation with the RTL,
+with the start one cycle later and with mutant 27, and each run fails if the
+top's count of chain 0 ever rises above the entries in its buffer, if a skip
+meets a write into a full buffer, or if a chain is skipped or dropped. Each
+run takes about 6 seconds. With the guard every run passed and printed:
 
-The earlier attempts are explained by this. abc pdr did not prove `hold` in
+```
+restart: cycle 4984, chains disarmed in cycle 4979 and armed again, chain 0 buffer 0 entries, top count 0
+restart: deskew overflow flags 00, CHAIN_FLAGS 000000, top count at most 0 above the buffer
+```
+
+Without the guard the same simulation fails with the count two above the
+buffer (one above with `+take_after=2`). abc pdr on task `hold` with the
+guard timed out after 60 minutes (frame 34 at most).
+
+The simulation drives `ranker_done` and `link_busy` of `sweep_control`
+directly. The testbench case `restart/disarm_plus_1` runs the whole top
+through its ports, and there a start written 13 lines before the marker of
+the field that arrives as the first sweep ends is taken in the cycle after
+the disarm with seed 1.
+
+Before the guard, abc pdr did not prove `hold` in
 24 minutes (frame 29 at most), nor in 23 minutes with `SLOT_LENGTH` held at 8
 and only chains 0 and 1 enabled. abc bmc3 on `hold` with `SLOT_LENGTH` held
 at 8, 16 and 32 reached steps 226 to 240 in about 7 minutes without a
diff --git a/tests/formal/deskew_skip_overflow_restart.sv b/tests/formal/deskew_skip_overflow_restart.sv
index 182d246..cb1bc7d 100644
--- a/tests/formal/deskew_skip_overflow_restart.sv
+++ b/tests/formal/deskew_skip_overflow_restart.sv
@@ -202,6 +202,7 @@ module deskew_skip_overflow_restart;
   // watch chain 0 in the partition and the top
   logic aligned_previous = 1'b0;
   logic reached = 1'b0;
+  int excess = 0;
 
   always @(posedge core_clk) begin
     aligned_previous <= partition[0].u_chain.u_control.aligned;
@@ -227,11 +228,16 @@ module deskew_skip_overflow_restart;
         && partition[0].u_chain.u_deskew.full && partition[0].u_chain.u_deskew.arm) begin
       reached <= 1'b1;
     end
+    if (int'(top_count) - int'(buffer_count) > excess) begin
+      excess <= int'(top_count) - int'(buffer_count);
+      $display("restart: cycle %0d, top count %0d above the buffer's %0d entries", cycle, top_count, buffer_count);
+    end
   end
 
-  // run a sweep of one sector, then one of two sectors started in the cycle
-  // after the first ends
+  // run a sweep of one sector, then one of two sectors started as the first
+  // ends, and expect every field of both chains aligned
   int disarm_cycle;
+  int take_after = 1;
 
   initial begin
     repeat (80) @(negedge core_clk);
@@ -254,16 +260,17 @@ module deskew_skip_overflow_restart;
     repeat (AHEAD_WORDS) @(negedge lane_clk[1]);
     lane_enable[0] = 1'b1;
 
-    // take the second start as soon as the sweep ends
+    // take the second start take_after cycles after the first disarmed cycle
+    void'($value$plusargs("take_after=%d", take_after));
     while (u_sweep.sweep_armed) @(negedge core_clk);
     disarm_cycle = cycle;
     sector_count = 6'd2;
-    @(negedge core_clk);
+    repeat (take_after) @(negedge core_clk);
     core_command_take = 1'b1;
     @(negedge core_clk);
     core_command_take = 1'b0;
     if (!u_sweep.sweep_armed) begin
-      $display("restart: FAIL, the second start was not taken in cycle %0d", disarm_cycle + 1);
+      $display("restart: FAIL, the second start was not taken in cycle %0d", disarm_cycle + take_after);
       $fatal(1);
     end
     repeat (3) @(negedge core_clk);
@@ -271,17 +278,23 @@ module deskew_skip_overflow_restart;
              cycle, disarm_cycle, buffer_count, top_count);
 
     repeat (7 * FIELD_WORDS) @(negedge core_clk);
-    $display("restart: deskew overflow flags %b, CHAIN_FLAGS %06h", chain_deskew_overflow, chain_flags);
-    if (!reached) begin
-      $display("restart: FAIL, no skip met a write into a full buffer");
+    $display("restart: deskew overflow flags %b, CHAIN_FLAGS %06h, top count at most %0d above the buffer",
+             chain_deskew_overflow, chain_flags, excess);
+
+    // check the credit count, the skip and the flags
+    if (excess > 0) begin
+      $display("restart: FAIL, the top's count of chain 0 rose %0d above its buffer", excess);
+      $fatal(1);
+    end
+    if (reached) begin
+      $display("restart: FAIL, a skip met a write into a full buffer");
       $fatal(1);
     end
-    if ($test$plusargs("mutant") != chain_deskew_overflow[0]) begin
-      $display("restart: FAIL, the deskew overflow flag of chain 0 is %0d", chain_deskew_overflow[0]);
+    if (chain_flags[7:0] != 8'd0 || chain_deskew_overflow != 2'b00) begin
+      $display("restart: FAIL, a chain was skipped or dropped, or a deskew buffer overflowed");
       $fatal(1);
     end
-    $display("restart: a skip met a write into a full buffer, and the overflow flag is %0d as expected",
-             chain_deskew_overflow[0]);
+    $display("restart: the count never rose above the buffer, no skip met a full buffer, and both chains stayed aligned");
     $finish;
   end
 
diff --git a/tests/formal/formal.mk b/tests/formal/formal.mk
index fe860f7..ad78019 100644
--- a/tests/formal/formal.mk
+++ b/tests/formal/formal.mk
@@ -32,10 +32,12 @@ formal: formal-mutants formal-scan-flop
 	$(FORMAL_SBY) --prefix $(FORMAL_ROOT)/bank_pipeline bank_pipeline.sby
 	@echo "formal: every proof passed and every expected failure showed"
 
-# Reach the cycle that task hold of the deskew skip proof excludes. The
-# simulation runs sweep_control and two partitions with a start taken in the
-# cycle after the chains are disarmed, once with the RTL and once with mutant
-# 27, which must count an overflow there. Task hold is false and is not run.
+# Show that a skip can still meet a write and that a write can still meet a
+# full deskew buffer. Task hold, that both never meet together, is left out
+# because abc pdr has not decided it. The simulation runs sweep_control and
+# two partitions with a start taken in the cycle after the chains are
+# disarmed, with the RTL and with mutant 27, and once more one cycle later.
+# Every run must keep the top's count at or below the buffer.
 DESKEW_RESTART_SOURCES = rtl/rxss_pkg.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/sync_cell.sv \
   rtl/reset_sync.sv rtl/lockup_latch.sv rtl/lane_capture.sv rtl/elastic_buffer.sv \
   rtl/chain_control.sv rtl/golay_correlator.sv rtl/energy_unit.sv rtl/rxss_chain.sv rtl/sweep_control.sv \
@@ -45,9 +47,10 @@ formal-deskew-skip: formal-mutants
 	iverilog -g2012 -s deskew_skip_overflow_restart -o $(FORMAL_ROOT)/deskew_restart.vvp \
 	  $(DESKEW_RESTART_SOURCES) rtl/deskew_buffer.sv
 	vvp -n $(FORMAL_ROOT)/deskew_restart.vvp
+	vvp -n $(FORMAL_ROOT)/deskew_restart.vvp +take_after=2
 	iverilog -g2012 -s deskew_skip_overflow_restart -o $(FORMAL_ROOT)/deskew_restart_27.vvp \
 	  $(DESKEW_RESTART_SOURCES) $(FORMAL_MUTANTS)/deskew_buffer_27.sv
-	vvp -n $(FORMAL_ROOT)/deskew_restart_27.vvp +mutant
+	vvp -n $(FORMAL_ROOT)/deskew_restart_27.vvp
 	$(FORMAL_SBY) --prefix $(FORMAL_ROOT)/deskew_skip_overflow deskew_skip_overflow.sby \
 	  free_skip reach_overflow reach_skip_write
 
