Deskew skip simulation and proof: expect the credit guard on a start, and claim that the top never counts
more entries than the deskew buffer holds, bounded in make formal-deskew-skip and undecided unbounded,
also on a one-clock model

diff --git a/tests/formal/README.md b/tests/formal/README.md
index 38d5ad5..32c4cf9 100644
--- a/tests/formal/README.md
+++ b/tests/formal/README.md
@@ -7,9 +7,12 @@ proof with SymbiYosys and stops at the first task whose result differs from
 the one expected. A task that times out or ends in an error counts as a
 failure. Every proof also has tasks that are expected to fail, so every run
 shows that the proof can fail and that the case it excludes can be reached.
-The claim of `deskew_skip_overflow.sby` is false, so that proof stays out of
-`make formal`. `make formal-deskew-skip` runs its expected failures and a
-simulation that reaches the case it excludes.
+The claim of `deskew_skip_overflow.sby` was false before the credit guard
+on a start was added to `sweep_control`. It is expected to hold now, but abc
+pdr has not decided it, nor the claim on the top's credit count beneath it,
+so neither is in `make formal`. `make formal-deskew-skip` runs the expected
+failures, the credit count claim for a bounded number of steps, and a
+simulation of the case that used to reach the cycle it excludes.
 
 | proof | mutant | mutated line | input rule assumed | engine |
 |---|---|---|---|---|
@@ -19,7 +22,7 @@ simulation that reaches the case it excludes.
 | `bank_pipeline.sby` (`energy`) | top 7 | `rtl/bank_pipeline.sv:135`, bit 1 of the saturated energy `32'hffff_ffff` inverted | `PASS_COUNT` is at most 16 (the interface, Registers) | abc pdr |
 | `config_crossing.sby` | none | none | resets of at least six `cfg_clk` cycles, released together at power-up | abc pdr, abc bmc3 |
 | `scan_flop_shift_proof.sv` (`make formal-scan-flop`) | none | none | `scan_en` is 1 in mode `shift` (the specification, Test modes) | yosys sat, induction |
-| `deskew_skip_overflow.sby` (false) | partition 27 | `rtl/deskew_buffer.sv:107`, `overflow_event` ignores `skip` | `rst_core_n` and `rst_lane_n` asserted for at least 60 ns (the specification, Resets), `test_mode` 0, registers within their ranges (the interface, Registers) | abc bmc3, Icarus |
+| `deskew_skip_overflow.sby` (undecided) | partition 27 | `rtl/deskew_buffer.sv:107`, `overflow_event` ignores `skip` | `rst_core_n` and `rst_lane_n` asserted for at least 60 ns (the specification, Resets), `test_mode` 0, registers within their ranges (the interface, Registers) | abc pdr (undecided), abc bmc3, Icarus |
 
 ## Held word of the deskew buffer
 
@@ -96,8 +99,8 @@ start or skip and counts the same advances. Commands, `link_busy`,
 resets are held for at least 60 core cycles, and the registers stay within
 their ranges.
 
-The claim is false, and the cycle is reached with legal lanes and register
-values. It rested on the argument that a skip comes at the window close to a
+Without the credit guard on a start the claim is false, and the cycle is
+reached with legal lanes and register values. It rested on the argument that a skip comes at the window close to a
 chain that shows no marker, or to an aligned chain whose credit count has been
 zero for `DROP_CYCLES` cycles, so that the buffer was empty a few cycles
 before. Both cases hold only while the top's count equals the entries that
@@ -113,18 +116,17 @@ that field and shows no marker. The next window then closes on another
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
@@ -134,22 +136,75 @@ restart: cycle 14301, skip of chain 0 with 32 entries, write request 1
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
+buffer (one above with `+take_after=2`).
+
+Task `count` states that invariant for every input: the top never counts
+more entries of chain 0 than the partition's deskew buffer holds. The top's
+side adds the credits still on their way, unless the count is being
+cleared, and the takes of the last two cycles, whose pops have not reached
+the buffer yet. A lane reset or an overflow empties the buffer before the top
+hears of it, so the claim is not checked from the partition's `aln_flush`
+until two cycles after the top's registered flush. The task also claims
+that every entry that the partition pops was taken by the top two cycles
+before, in a cycle that did not clear its count. Task `hold` checks both
+claims together with its own. Task `count_bounded` checks them for 230
+steps, of which the resets take the first 120, and passes. Task
+`count_flush_counted` runs them on a copy of `sweep_control` whose count a
+flush does not clear, and fails at step 141.
+
+Tasks `hold_one_clock` and `count_one_clock` state the same claims on a
+model with one clock, where every time step is a core cycle. The script cuts
+the deskew buffer's head marker from its clock-gated storage rows, and the
+proof keeps it equal to a model of their marker bits, which leaves no gated
+clock or latch in the model and halves its flip-flops. On that model abc
+bmc3 reaches the failures of `free_skip`, `reach_overflow`,
+`reach_skip_write` and `count_flush_counted` in cycles 98, 98, 81 and 71,
+the same cycles as the steps 195, 195, 161 and 141 of the model with two
+time steps per cycle.
+
+abc pdr decided none of the four unbounded tasks in runs of 25 to 30
+minutes. The frames of `count` and `hold` count time steps, two to a core
+cycle, and those of the one-clock tasks count core cycles:
+
+| task | frames reached |
+|---|---|
+| `count` | 67 |
+| `hold` | 82 |
+| `count_one_clock` | 37 |
+| `hold_one_clock` | 36 |
+
+The script maps the arrays of `sweep_control` to flip-flops before the
+clocks are converted. Without that, yosys `sim` replays a trace with the
+credit counts stepping on both clock edges, although abc bmc3 finds no such
+failure in 230 steps.
+
+The simulation drives `ranker_done` and `link_busy` of `sweep_control`
+directly. The testbench case `restart/disarm_plus_1` runs the whole top
+through its ports, and there a start written 13 lines before the marker of
+the field that arrives as the first sweep ends is taken in the cycle after
+the disarm with seed 1.
+
+Before the arrays were mapped, abc pdr did not prove `hold` in 60 minutes
+with the guard (frame 34 at most). Without the guard it did not prove it in
 24 minutes (frame 29 at most), nor in 23 minutes with `SLOT_LENGTH` held at 8
 and only chains 0 and 1 enabled. abc bmc3 on `hold` with `SLOT_LENGTH` held
 at 8, 16 and 32 reached steps 226 to 240 in about 7 minutes without a
diff --git a/tests/formal/deskew_skip_overflow.sby b/tests/formal/deskew_skip_overflow.sby
index f010d75..8e362fe 100644
--- a/tests/formal/deskew_skip_overflow.sby
+++ b/tests/formal/deskew_skip_overflow.sby
@@ -1,11 +1,24 @@
 [tasks]
 hold
+hold_one_clock: one
+count: credit
+count_one_clock: credit one
+count_bounded: credit
+count_flush_counted: credit
 free_skip
 reach_overflow
 reach_skip_write
 
 [options]
 hold: mode prove
+hold_one_clock: mode prove
+count: mode prove
+count_one_clock: mode prove
+count_bounded: mode bmc
+count_bounded: depth 230
+count_flush_counted: mode bmc
+count_flush_counted: depth 300
+count_flush_counted: expect fail
 free_skip: mode bmc
 free_skip: depth 300
 free_skip: expect fail
@@ -15,14 +28,22 @@ reach_overflow: expect fail
 reach_skip_write: mode bmc
 reach_skip_write: depth 300
 reach_skip_write: expect fail
-multiclock on
+~one: multiclock on
+one: multiclock off
 timeout 1800
 free_skip: aigsmt none
 reach_overflow: aigsmt none
 reach_skip_write: aigsmt none
+count_bounded: aigsmt none
+count_flush_counted: aigsmt none
 
 [engines]
 hold: abc pdr
+hold_one_clock: abc pdr
+count: abc pdr
+count_one_clock: abc pdr
+count_bounded: abc bmc3
+count_flush_counted: abc bmc3
 free_skip: abc bmc3
 reach_overflow: abc bmc3
 reach_skip_write: abc bmc3
@@ -34,6 +55,8 @@ read -formal proof.sv
 free_skip: chparam -set FREE_SKIP 1 deskew_skip_overflow_proof
 reach_overflow: chparam -set REACH_OVERFLOW 1 deskew_skip_overflow_proof
 reach_skip_write: chparam -set REACH_SKIP_WRITE 1 deskew_skip_overflow_proof
+credit: chparam -set COUNT_ONLY 1 deskew_skip_overflow_proof
+one: chparam -set ONE_CLOCK 1 deskew_skip_overflow_proof
 hierarchy -top deskew_skip_overflow_proof
 proc -noopt
 flatten
@@ -46,8 +69,25 @@ connect -set arm_probe \u_chain.u_deskew.arm
 connect -set write_request_probe \u_chain.u_deskew.write_request
 connect -set full_probe \u_chain.u_deskew.full
 connect -set in_field_probe \u_chain.u_control.in_field
+connect -set top_count_down_probe \u_sweep.chain_credit[0].count_down
+connect -set credit_in_probe \u_sweep.credit_in[0]
+connect -set flush_in_probe \u_sweep.flush_in[0]
+connect -set take_probe \u_sweep.chain_credit[0].take
+connect -set clear_probe \u_sweep.chain_credit[0].clear
+connect -set pop_probe \u_chain.pop
+connect -set buffer_count_probe \u_chain.u_deskew.count
+connect -set write_enable_probe \u_chain.u_deskew.write_enable
+connect -set write_pointer_probe \u_chain.u_deskew.write_pointer
+connect -set read_pointer_probe \u_chain.u_deskew.read_pointer
+connect -set entry_marker_probe \u_chain.u_deskew.entry_marker
+connect -set write_state_probe \u_chain.u_deskew.write_state
+connect -set head_marker_probe \u_chain.u_deskew.head_marker
+one: cutpoint \u_chain.u_deskew.head_marker
 cd ..
 prep -top deskew_skip_overflow_proof
+# Map the credit, guard and stall arrays of sweep_control to flip-flops.
+# Without this, yosys sim replays a trace with them stepping on both clock edges.
+memory_map
 setundef -undriven -init -zero
 
 [files]
@@ -64,5 +104,6 @@ model/elastic_buffer.sv
 ../../rtl/golay_correlator.sv
 ../../rtl/energy_unit.sv
 ../../rtl/rxss_chain.sv
-../../rtl/sweep_control.sv
+~count_flush_counted: ../../rtl/sweep_control.sv
+count_flush_counted: sweep_control.sv $FORMAL_MUTANTS/sweep_control_flush_counted.sv
 proof.sv deskew_skip_overflow_proof.sv
diff --git a/tests/formal/deskew_skip_overflow_proof.sv b/tests/formal/deskew_skip_overflow_proof.sv
index a88f39e..b6eadd6 100644
--- a/tests/formal/deskew_skip_overflow_proof.sv
+++ b/tests/formal/deskew_skip_overflow_proof.sv
@@ -5,17 +5,26 @@ module deskew_skip_overflow_proof #(
   parameter int LANE_RESET_CYCLES = 60,
   parameter bit FREE_SKIP = 0,
   parameter bit REACH_OVERFLOW = 0,
-  parameter bit REACH_SKIP_WRITE = 0
+  parameter bit REACH_SKIP_WRITE = 0,
+  parameter bit COUNT_ONLY = 0,
+  parameter bit ONE_CLOCK = 0
+) (
+  input logic clock
 );
 
-  // run the core clock on the global time step
+  // Run the core clock on the global time step. With ONE_CLOCK the core
+  // clock is the input clock and every time step is a core cycle, for a
+  // script that leaves no gated clock or latch in the model.
   (* gclk *) logic step;
-  logic core_clk = 1'b0;
+  logic core_clk;
+  logic core_clk_divided = 1'b0;
 
   always @(posedge step) begin
-    core_clk <= !core_clk;
+    core_clk_divided <= !core_clk_divided;
   end
 
+  assign core_clk = ONE_CLOCK ? clock : core_clk_divided;
+
   // free spine and command inputs
   (* anyseq *) logic core_reset_next;
   (* anyseq *) logic lane_reset_next;
@@ -210,6 +219,71 @@ module deskew_skip_overflow_proof #(
   logic write_request_probe;
   logic full_probe;
 
+  // The script connects these to the top's credit count of chain 0 (read
+  // back from its decrement), its registered credit and flush, its take and
+  // clear, and to the partition's pop and deskew buffer count.
+  logic [5:0] top_count_down_probe;
+  logic credit_in_probe;
+  logic flush_in_probe;
+  logic take_probe;
+  logic clear_probe;
+  logic pop_probe;
+  logic [5:0] buffer_count_probe;
+
+  // delay the take and the flush by the pipeline to the partition
+  logic [1:0] take_delayed = 2'b00;
+  logic [1:0] clear_delayed = 2'b00;
+  logic [1:0] flush_delayed = 2'b00;
+
+  always @(posedge core_clk) begin
+    take_delayed <= {take_delayed[0], take_probe};
+    clear_delayed <= {clear_delayed[0], clear_probe};
+    flush_delayed <= {flush_delayed[0], flush_in_probe};
+  end
+
+  // The top never counts more entries than the partition holds. Its side
+  // adds the credits in flight, unless the count is being cleared, and the
+  // takes that the partition has not popped yet. A flush empties the buffer
+  // first and is excused until the top has cleared its count.
+  logic [5:0] top_count;
+  logic [7:0] top_total;
+  logic flush_pending;
+
+  assign top_count = top_count_down_probe + 6'd1;
+  assign top_total = {2'b00, top_count} + {7'd0, credit_in_probe & !clear_probe}
+                   + {7'd0, chain_credit & !clear_probe} + {7'd0, take_delayed[0]} + {7'd0, take_delayed[1]};
+  assign flush_pending = chain_flush | flush_in_probe | (flush_delayed != 2'b00);
+
+  // With ONE_CLOCK the script cuts the deskew buffer's head marker from its
+  // clock-gated storage rows, and it follows this model of their marker bits
+  // instead. A row is written in the cycle in which its clock gate opens, and
+  // holds its bit otherwise.
+  logic write_enable_probe;
+  logic [4:0] write_pointer_probe;
+  logic [4:0] read_pointer_probe;
+  logic entry_marker_probe;
+  logic [1:0] write_state_probe;
+  logic [31:0] marker_rows = '0;
+  logic [31:0] row_written;
+  logic head_marker_model;
+  logic head_marker_probe;
+
+  // Select the row with a mask rather than an if, because the script
+  // connects the probes only after proc, which leaves an if on a probe
+  // without its condition.
+  assign row_written = {31'd0, write_enable_probe} << write_pointer_probe;
+
+  always @(posedge core_clk) begin
+    marker_rows <= (marker_rows & ~row_written)
+                 | (row_written & {32{entry_marker_probe && write_state_probe == 2'd1}});
+  end
+
+  assign head_marker_model = marker_rows[read_pointer_probe];
+
+  always @* begin
+    if (ONE_CLOCK) assume (head_marker_probe == head_marker_model);
+  end
+
   // The mutant counts an overflow where the RTL does not only in a cycle
   // with a skip, a write request, a full buffer and the chain armed.
   always @* begin
@@ -217,6 +291,12 @@ module deskew_skip_overflow_proof #(
       assert (!(write_request_probe && full_probe && arm_probe));
     end else if (REACH_SKIP_WRITE) begin
       assert (!(skip_probe && write_request_probe && arm_probe));
+    end else if (!FREE_SKIP) begin
+      // Besides the count, every entry that the partition pops was taken by
+      // the top two cycles before, in a cycle that did not clear its count.
+      if (!top_reset && !flush_pending) assert (top_total <= {2'b00, buffer_count_probe});
+      assert (!pop_probe || (take_delayed[1] && !clear_delayed[1]));
+      if (!COUNT_ONLY) assert (!(skip_probe && write_request_probe && full_probe && arm_probe));
     end else begin
       assert (!(skip_probe && write_request_probe && full_probe && arm_probe));
     end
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
index fe860f7..39980b8 100644
--- a/tests/formal/formal.mk
+++ b/tests/formal/formal.mk
@@ -22,6 +22,10 @@ formal-mutants:
 	python3 $(FORMAL_DIR)/mutate.py rtl/deskew_buffer.sv $(FORMAL_MUTANTS)/deskew_buffer_27.sv \
 	  --module deskew_buffer --suffix "" \
 	  --line "assign overflow_event = write_request & full & arm & ~skip;" --to "assign overflow_event = write_request & full & arm & 1'b1;"
+	python3 $(FORMAL_DIR)/mutate.py rtl/sweep_control.sv $(FORMAL_MUTANTS)/sweep_control_flush_counted.sv \
+	  --module sweep_control --suffix "" \
+	  --line "assign clear = ~armed[chain] | flush_in[chain] | skip_now[chain] | (guard[chain] != '0);" \
+	  --to "assign clear = ~armed[chain] | skip_now[chain] | (guard[chain] != '0);"
 
 # Run every proof. sby exits non-zero on a failed, undecided or broken task,
 # and on an expected failure that did not show, which stops the target.
@@ -32,10 +36,14 @@ formal: formal-mutants formal-scan-flop
 	$(FORMAL_SBY) --prefix $(FORMAL_ROOT)/bank_pipeline bank_pipeline.sby
 	@echo "formal: every proof passed and every expected failure showed"
 
-# Reach the cycle that task hold of the deskew skip proof excludes. The
-# simulation runs sweep_control and two partitions with a start taken in the
-# cycle after the chains are disarmed, once with the RTL and once with mutant
-# 27, which must count an overflow there. Task hold is false and is not run.
+# Show that a skip can still meet a write and that a write can still meet a
+# full deskew buffer. Tasks hold and count are left out because abc pdr has
+# not decided them. Task count_bounded checks the top's credit count against
+# the buffer for 230 steps, and count_flush_counted must fail once a flush no
+# longer clears the count. The simulation runs sweep_control and two
+# partitions with a start taken in the cycle after the chains are disarmed,
+# with the RTL and with mutant 27, and once more one cycle later. Every run
+# must keep the top's count at or below the buffer.
 DESKEW_RESTART_SOURCES = rtl/rxss_pkg.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/sync_cell.sv \
   rtl/reset_sync.sv rtl/lockup_latch.sv rtl/lane_capture.sv rtl/elastic_buffer.sv \
   rtl/chain_control.sv rtl/golay_correlator.sv rtl/energy_unit.sv rtl/rxss_chain.sv rtl/sweep_control.sv \
@@ -45,11 +53,12 @@ formal-deskew-skip: formal-mutants
 	iverilog -g2012 -s deskew_skip_overflow_restart -o $(FORMAL_ROOT)/deskew_restart.vvp \
 	  $(DESKEW_RESTART_SOURCES) rtl/deskew_buffer.sv
 	vvp -n $(FORMAL_ROOT)/deskew_restart.vvp
+	vvp -n $(FORMAL_ROOT)/deskew_restart.vvp +take_after=2
 	iverilog -g2012 -s deskew_skip_overflow_restart -o $(FORMAL_ROOT)/deskew_restart_27.vvp \
 	  $(DESKEW_RESTART_SOURCES) $(FORMAL_MUTANTS)/deskew_buffer_27.sv
-	vvp -n $(FORMAL_ROOT)/deskew_restart_27.vvp +mutant
+	vvp -n $(FORMAL_ROOT)/deskew_restart_27.vvp
 	$(FORMAL_SBY) --prefix $(FORMAL_ROOT)/deskew_skip_overflow deskew_skip_overflow.sby \
-	  free_skip reach_overflow reach_skip_write
+	  free_skip reach_overflow reach_skip_write count_bounded count_flush_counted
 
 # Prove from the kit's Liberty function that a scan flop ignores D while SE is 1, for each Vt flavor,
 # and show that the same proof fails with SE free. The shift constraints cut hold at the D pins of the
