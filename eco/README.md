# Functional ECO of release 1.1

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
| `tests.patch` | `tb/rxss_tb.sv`, `signoff/rxss_top.toml` | the testbench's handling of a start that the case expects refused at the end of a sweep, and the new cases as a second bench of the top |
| `formal.patch` | `tests/formal/formal.mk`, `tests/formal/deskew_skip_overflow_restart.sv`, `tests/formal/README.md` | the deskew skip simulation changed to expect the fix |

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

## Results

Every case was run with the testbench of `tests.patch`, built with Verilator
5.046 as `design.json` builds it, on the released RTL and on the patched RTL.
Each of the 14 new cases also ran with seeds 1 to 8.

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

The design's own bench has its twelve runs, the most that sign-off accepts,
so `tests.patch` adds the 14 new runs to `signoff/rxss_top.toml` as an
`[[extra_bench]]`. Sign-off runs them in the coverage and mutation checks,
where every run must pass with no mutant on, but not in the bench check or
at a release. `signoff run signoff/rxss_top.toml --only design,bench,coverage`
on the patched copy passed all three checks. The bench check ran the twelve
runs, and the coverage check ran all 26. The ECO's own sign-off configuration
must carry the same table.

## Formal proofs

`make formal` on the patched copy passed ("every proof passed and every
expected failure showed"). Its proofs read no changed file. The deskew skip
simulation of `make formal-deskew-skip` now fails if the top's count of
chain 0 ever rises above its buffer, if a skip meets a write into a full
buffer, or if a chain is skipped or dropped. It runs with the start one and
two cycles after the disarm and with partition mutant 27. All three runs
passed on the patched RTL, and its tasks `free_skip`, `reach_overflow` and
`reach_skip_write` failed as expected. On the released RTL the same
simulation fails with the count two above the buffer (one above with the
start two cycles after the disarm). Task `hold`, which claims that a skip
never meets a write into a full buffer, is expected to hold now, but abc pdr
did not decide it. It timed out after 3,600 s (frame 34 at most) on the
patched RTL, and after 1,800 s on an earlier form of the fix that cleared
the counts through a separate register. The task stays out of the target.

## Partition mutants 6 and 27

Both still survive on the patched copy. Each passed all 26 runs, and the 14
new cases with seeds 1 to 8 as well (128 runs), exactly as the patched RTL
did.

Mutant 27 counts an overflow when a skip meets a write into a full buffer.
On the released RTL only DR-17 was seen to reach that cycle. With the fix
the two-partition simulation no longer reaches it, and with mutant 27 it
gives the same result as the RTL. If task `hold` is true, no input can tell
the mutant from the RTL, but that proof is still open.

Mutant 6 raises `aln_flush` one cycle late and holds it while the lane reset
lasts. With the DR-18 fix both the RTL and the mutant drop a chain whose
flush meets the close of the window, so the mutant now only drops an aligned
chain one cycle later. Read from the RTL, that delays at most one advance
by one cycle, and a skip that the extra stall cycle can cause reaches the
partition while its lane is still in reset, where the deskew buffer ignores
it. No report or dump word
changes unless another event, such as an overflow or the end of a record
window, falls in exactly that cycle, which the model cannot predict. No case
was found that catches it.

## Not checked

No netlist was simulated, no ECO database was built, and the mutation check
of sign-off was not run on the patched copy. The takes of the `restart`
group were read with seed 1, and the offsets of `reset_window` with seeds 1
to 6. The documents that describe the case format (the verification
document, Case files) do not yet list the arguments of a start event.
