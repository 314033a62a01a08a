# Functional ECO of release 1.1

The fixes of DR-17 and DR-18 have since been taken into the RTL, with the
model, cases and benches of these patches, and both levels are laid out
again from the RTL. The new layout needs nothing in this folder, and neither
`make signoff` nor CI reads it. The patches and the ECO scripts apply to
commit `bfd7e42` and its routed databases of release 1.1, and run only
there.

The ECO corrects two faults of the top's sweep sequencing (`sweep_control`,
instance `u_sweep`) on the routed databases of release 1.1. Both are items
of the design review, DR-17 and DR-18, and the specification gives the
required behaviour (the specification, Credits and Skipping and dropping). The
released RTL, model, testbench and cases stay as they are. You apply the
patches in this folder to a copy of the tree, and the ECO script on the
routed top copies the fan-in cone of every register listed below. The
partition `rxss_chain` does not change, so its eight hardened copies stay as
released.

## Faults and fixes

A start taken in the cycle after the chains are disarmed (DR-17) left the
top's credit count of a chain two above the entries in its deskew buffer.
The partition flushes its buffer when `aln_arm` falls, two cycles after the
top disarms the chain, and a write in those two cycles still sends its
credit, which reaches the top's count two cycles later again. The top
clears the count only while the chain is disarmed. A start in the first
cycle in which it can be taken arms the chain again in time to count both
credits of writes that the partition has already flushed, and a start one
cycle later counts one of them. The count then runs ahead of the buffer, a
later field advances the chain past its last entry, and the next marker
window skips the chain in the cycle of a write into its full buffer. The
fix loads the chain's credit guard with 2 on a start (`START_GUARD_CYCLES`),
so the count is held at zero for the two cycles after the start, as it is
for six cycles after a skip. Real credits of the new sweep reach the top no
earlier than six cycles after the start, so none is lost. The cause lies in
the top's bookkeeping, not in the partition, because the partition reports a
credit for every entry that it wrote, as the specification requires, and
the top alone decides when the chain is armed again.

A lane reset whose flush reached the top in the cycle in which the marker
window closed (DR-18) started the reset chain with a count of zero and
stalled the field for `DROP_CYCLES`, which overflowed the deskew buffers of
the early chains. The fix drops such a chain in the closing cycle.

## Patches

| patch | files | contents |
|---|---|---|
| `rtl.patch` | `rtl/sweep_control.sv` | both fixes, one header line each |
| `model.patch` | `model/rxss_model.py`, `model/make_cases.py`, `model/test_model.py` | lane resets at any time of a sweep, starts written as a sweep ends, the case groups `reset_window` and `restart`, and their self-tests |
| `cases.patch` | `tests/cases/reset_window/`, `tests/cases/restart/` | the generated cases of both groups |
| `tests.patch` | `tb/rxss_tb.sv`, `design.json`, `designs/rxss_chain.json`, `signoff/rxss_chain.toml`, `tests/chain_flush_tb.sv` | runs of several cases, the handling of a start that the case expects refused at the end of a sweep, the new cases in two runs of both levels, and a bench of the partition alone for its `aln_flush` pulse |
| `formal.patch` | `tests/formal/formal.mk`, `tests/formal/deskew_skip_overflow.sby`, `tests/formal/deskew_skip_overflow_proof.sv`, `tests/formal/deskew_skip_overflow_restart.sv`, `tests/formal/README.md` | the deskew skip simulation changed to expect the fix, and claims on the top's credit count in the deskew skip proof, also on a model with one clock |

The folder `formal/` holds the simulation of the whole top through its ports
that first reached DR-17. Its README describes it.

Apply the patches to a copy from the repository root:

```
rm -rf /tmp/rxss_eco && mkdir -p /tmp/rxss_eco
git archive HEAD | tar -x -C /tmp/rxss_eco
cd /tmp/rxss_eco && git apply $OLDPWD/eco/rtl.patch $OLDPWD/eco/model.patch \
  $OLDPWD/eco/cases.patch $OLDPWD/eco/tests.patch $OLDPWD/eco/formal.patch
```

## Registers whose next state changes

The names in the netlist are those of `1_2_yosys.v` and `6_final.v` of
run 37.

| register | routed instances | fix |
|---|---|---|
| `u_sweep.guard[0]` to `u_sweep.guard[7]`, 3 bits each | `u_sweep/guard[C][0]$_SDFFCE_PN0P_`, `u_sweep/guard[C][1]$_DFFE_PP_` and `u_sweep/guard[C][2]$_DFFE_PP_`, C 0 to 7 | DR-17 |
| `u_sweep.aligned[7:0]` | `u_sweep/aligned[0]$_SDFF_PP0_` to `u_sweep/aligned[7]$_SDFF_PP0_` | DR-18 |
| `u_sweep.chain_flags[7:0]` | `u_sweep/chain_flags[0]$_SDFF_PP0_` to `u_sweep/chain_flags[7]$_SDFF_PP0_` | DR-18 |

The guard registers are enable flops, so their cones include the enable
logic. No register is added or removed, and no other register's next-state
function changes. The credit counts (`u_sweep.count`) read the guard, but
their own logic is as released.

## Model and cases

The model takes a start written as a sweep ends only if the case says how
the testbench will see it, because the take can fall on either side of the
disarm to one core cycle. A start event with argument 1 is taken after the
disarm, and the new sweep begins with the first field whose markers all
arrive after the last line of the old one. Argument 2 means it is refused
before the disarm. The model refuses a case with such a start unless it is
written in the last 60 ns of the sweep's last field, and for a take also if
the report can still be leaving (less than 300 ns of the last field after
the last record window) or if a marker arrives within 128 lines of the
take. The model also refuses a case with an unmarked start in the last
60 ns of a sweep, because its outcome depends on timing. The testbench
follows a start with argument 2 as refused and ignores argument 1. The
expected files of every released case are unchanged (`python3
model/make_cases.py DIR` and `diff -r tests/cases DIR`).

The `restart` group moves both lanes by whole core cycles, so that the
second start is taken from one cycle before the first disarmed cycle to
three cycles after it. The `reset_window` group places a lane reset's flush
from three cycles before to three cycles after the close of the marker
window, and in the windows of slots 0 and 4.

## Runs of the testbench

Sign-off accepts at most twelve runs of a bench, and the design's bench
already had twelve. The testbench therefore plays several cases in one run.
`+tests=a,b,c` names them relative to `+cases` (by default `tests/cases`),
and `+test=NAME` still plays one case. Before each case after the first, the
testbench stops the streams and the lane clocks and asserts every reset. The
case then starts on a whole `cfg_clk` period with the random source seeded
again from `+seed`, so at the 1 ns core period it sees the clocks in the
phases of a run of its own. Each case is checked as before and ends with a
line `case NAME: pass` or `case NAME: N errors`, and the run ends in `BENCH
FAIL` if any case failed.

The 14 new cases join two runs that have no stall or pause, in `design.json`
and in `designs/rxss_chain.json` alike:

| run | cases, in order |
|---|---|
| `+tests=tolerance,reset_window/... +seed=4` | `tolerance`, then the nine `reset_window` cases |
| `+tests=reset_all,restart/... +verilator+rand+reset+2 +seed=8` | `reset_all`, then the five `restart` cases |

No case of the twelve runs was dropped, so the bench check, the coverage and
mutation checks and a release all run the new cases. The `[[extra_bench]]`
of the top is no longer needed and is not added. Sign-off names a run after
its plusargs and shortens a value that holds slashes to its last part, so
these two runs appear as `tests=window_slot_4,seed=4` and
`tests=disarm_plus_3,verilator+rand+reset+2,seed=8`.

## Results

The first table comes from single-case runs of the testbench of the earlier
form of `tests.patch`, built with Verilator 5.046 as `design.json` builds it,
on the released RTL and on the patched RTL. Each of the 14 new cases also ran
with seeds 1 to 8.

| case | released RTL | patched RTL |
|---|---|---|
| the twelve runs of `design.json` | pass | pass |
| `reset_window/close_exact` | fails with every seed (`CHAIN_FLAGS` 2400a6, report and dump words differ) | pass |
| `restart/disarm_plus_1` | fails with seeds 1 to 6 and 8 (`CHAIN_FLAGS` 000001, report header 52002001, 16 dump words differ), passes with seed 7 | pass |
| the other 12 new cases | pass | pass |

With seed 1 the second start of `restart/disarm_plus_1` was taken in core
cycle 6,767, the cycle after the first disarmed cycle (6,766). A start one
cycle later (`disarm_plus_2`) passed on the released RTL, although the
two-partition simulation below shows the count one above the buffer after
such a take. The missing entry was never needed there.

The testbench of this `tests.patch` ran the twelve runs of the patched
`design.json` on a fresh copy with all five patches applied, and every run
printed `BENCH PASS`. The same two runs with the released `sweep_control.sv`
in the same copy failed, each on exactly the case of its fault:

| run | released RTL | patched RTL |
|---|---|---|
| `tolerance` and `reset_window` | `BENCH FAIL`, 12 errors, all in `close_exact` (report 0 word 0 520020a6 for 52002082, `CHAIN_FLAGS` 2400a6, 32 dump words differ) | `BENCH PASS`, 10 cases pass, about 10 s |
| `reset_all` and `restart` | `BENCH FAIL`, 10 errors, all in `disarm_plus_1` (report 1 word 0 52002001 for 52002000, 16 dump words differ) | `BENCH PASS`, 6 cases pass, about 12 s |

`signoff run signoff/rxss_top.toml --only design,bench` on the fresh copy
passed both checks (14 of 14 and 25 of 25 items), and a second fresh copy
of the final patches also passed `--only design,bench,coverage`. The twelve runs took
28.5 s of simulation (`rtl_simulation_s`), against 16.2 s before the new
cases joined them, and stay within the 40 s of `design.json`. `python3 model/test_model.py`
passed 85 of 85 self-tests, `python3 model/make_cases.py` wrote cases equal
to those of the copy (`diff -r` found no difference), and the case `beyond`,
which no run plays, passed with seed 13.

## Formal proofs

`make formal` passed on the patched copy with the earlier form of
`formal.patch` ("every proof passed and every expected failure showed"),
and its proofs read no file that the patches change. The deskew skip
simulation of `make formal-deskew-skip` now fails if the top's count of
chain 0 ever rises above its buffer, if a skip meets a write into a full
buffer, or if a chain is skipped or dropped. It runs with the start one and
two cycles after the disarm and with partition mutant 27. On the released
RTL the same simulation fails with the count two above the buffer (one above
with the start two cycles after the disarm).

The deskew skip proof now also states the invariant that the DR-17 fix
restores: the top never counts more entries of chain 0 than the partition's
deskew buffer holds, and every entry that the partition pops was taken by
the top two cycles before. Task `count` checks these claims alone, and task
`hold` together with its own. A flush (lane reset or overflow) empties the
buffer before the top hears of it, so the count is not compared from the
partition's `aln_flush` until two cycles after the top's registered flush.
`make formal-deskew-skip` runs the claims bounded, and on a copy of
`sweep_control` whose count a flush no longer clears, where they must fail.
Tasks `count_one_clock` and `hold_one_clock` state the same claims on a
model with one clock. There the head marker of the deskew buffer follows a
model of the marker bits of its clock-gated storage rows, so the model has
no gated clock or latch and about half the flip-flops (389 against 830
for task `hold`). On it abc bmc3 found the failures of `free_skip`,
`reach_overflow`, `reach_skip_write` and `count_flush_counted` in cycles 98,
98, 81 and 71, the cycles of the steps in the table below, and no failure of
the claims in 120 cycles. `make formal-deskew-skip` on the patched copy, with
one job, took 52 s and gave:

| task | engine | expected | result |
|---|---|---|---|
| simulation, start one and two cycles after the disarm, and with mutant 27 | Icarus | pass | pass, count at most 0 above the buffer, `CHAIN_FLAGS` 000000 |
| `free_skip` | abc bmc3, 300 steps | fail | fails at step 195 |
| `reach_overflow` | abc bmc3, 300 steps | fail | fails at step 195 |
| `reach_skip_write` | abc bmc3, 300 steps | fail | fails at step 161 |
| `count_bounded` | abc bmc3, 230 steps | pass | no failure in 230 steps, of which the resets take 120 |
| `count_flush_counted` | abc bmc3, 300 steps | fail | fails at step 141 |

abc pdr decided none of the unbounded tasks. Each run had one core to
itself and ended at its time limit. The claims were added one after
another, so the earlier runs checked fewer of them. Frames of the tasks with
two clocks count time steps, two to a core cycle, and frames of the
one-clock tasks count core cycles.

| task | claims in the run | limit | frames reached |
|---|---|---|---|
| `count` | count | 25 min | 38 |
| `hold` | count, skip | 30 min | 60 |
| `count_one_clock` | count | 28 min | 34 |
| `hold_one_clock` | count, skip | 28 min | 38 |
| `count_one_clock` | count, pops | 25 min | 37 |
| `count` | count, pops | 30 min | 67 |
| `hold` | count, pops, skip | 30 min | 82 |
| `hold_one_clock` | count, pops, skip | 30 min | 36 |

The claim on pops made abc pdr reach frame 31 of `hold_one_clock` in the
first 30 seconds, against 10 frames in 4 minutes without it, but it did not
close the proof either.

Both tasks and their one-clock forms stay out of every make target, so task
`hold` is still open, and with it the question whether mutant 27 can be
told from the RTL. Two more forms were tried and dropped. A third claim,
that the partition keeps chain 0 aligned in a field only while the top did
so two cycles before or a skip reaches it, failed in cycle 103 of the
one-clock model. There the chain overflowed its buffer while it waited for
the window, and the start reached the partition in the cycle after the
overflow. The partition aligned the chain on the marker that it had shown
before the flush, with an empty buffer, while the top dropped it. With the
top's advance, last advance and window close and the partition's write request,
head marker and field end freed, and only the rules that bound them kept,
abc pdr found counterexamples at steps 131 and 253 that the RTL cannot
reach. In the second, the partition wrote again in the cycle after a deskew
overflow, where the RTL discards half a field.

The proof script now maps the arrays of `sweep_control` (credit counts,
guards and stall counters) to flip-flops before the clocks are converted.
Without that, yosys `sim` replayed a trace with the counts stepping on both
clock edges, while abc bmc3 on the same model found no failure of the claim
in 230 steps, so only the replay was wrong. The expected failures show at
the same steps with and without the mapping.

## Partition mutants 6 and 27

Signoff's mutation check of the partition ran on the patched copy, with the
earlier form of `tests.patch` and with this one:

| `tests.patch` | all mutants | control mutants | survivors |
|---|---|---|---|
| earlier form | 28 of 30 caught | 17 of 20 caught | 6 and 27, control 97, 101 and 104 |
| this form | 29 of 30 caught | 17 of 20 caught | 27, control 97, 101 and 104 |

In each draw one more mutant was proved to change no output and was
replaced.

Mutant 6 raises `aln_flush` one cycle late and holds it while the lane reset
lasts. Inside the partition `aln_flush` and `lane_reset_previous` drive
nothing but that output, so every other output of the partition is the same
for any input, and `aln_flush` differs after every lane reset. The
interface describes `aln_flush` as a pulse (the interface, Partition ports),
so the mutant departs from it at the partition's own port. At the top, with
the DR-18 fix, it only drops an aligned chain one cycle later. Read from the
RTL, that delays at most one advance by one cycle, and a skip that the extra
stall cycle can cause reaches the partition while its lane is still in
reset, where the deskew buffer ignores it. It passed all 26 earlier runs and
the 14 new cases with seeds 1 to 8, as the patched RTL did, and the bench of
the top cannot see the partition's ports.

`tests/chain_flush_tb.sv` therefore drives `rxss_chain` alone, with a model
of the top's alignment control that clears its count and drops the chain on
a flush. It resets the lane for 60 ns eight times, at random points of the
fields. It fails if a reset gives anything but one cycle of `aln_flush`
within 8 core cycles, if fewer fields start than there are resets, or if a
buffer overflows. It passed on the RTL with seeds 1 to 8 (11 to 14 fields, 85 to
112 records) and failed on mutant 6 with every seed, with "aln_flush high
for a second cycle, not a pulse" from the first lane reset on and 930 to 933
errors. `signoff/rxss_chain.toml` runs it as a second bench with
seeds 1 and 2, and sign-off's mutation check reports mutant 6 caught by
it (`chain_flush_tb.seed=1` in the first run, `seed=2` in a second run on a
fresh copy of the final patches). A second bench does not count at a release, so
there mutant 6 still counts as a survivor. By the design's own bench alone
the partition catches 93.3% of all mutants and 85% of the control mutants,
above the bars of 85% and 70%.

Mutant 27 counts an overflow when a skip meets a write into a full buffer.
On the released RTL only DR-17 was seen to reach that cycle. With the fix
the two-partition simulation no longer reaches it, and with mutant 27 it
gives the same result as the RTL. It passed every run of the bench, with
the new cases, on the patched copy. If task `hold` is true, no input can
tell the mutant from the RTL, but that proof is still open, so mutant 27
stays a survivor without a proof and without a case.

## Not checked

No netlist was simulated and no ECO database was built. The mutation check
of the top was not run with this `tests.patch`. `make formal` was not run
again with this `formal.patch`. Its proofs read no file that the patches
change, and its target `formal-mutants`, which now also writes the mutant
of `sweep_control`, ran within `make formal-deskew-skip`. The phases in which the takes of the
`restart` group fall were read with seed 1 in single-case runs, and not in
the runs that play several cases, where the released RTL still failed on
`disarm_plus_1` with seed 8. The documents that describe the case format
(the verification document, Case files) do not yet list the arguments of a
start event or the `+tests` list. Tasks `count` and `hold` are undecided.
