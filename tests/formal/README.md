# Formal proofs

These proofs cover mutants of the sign-off mutation run that no legal test can
catch, and the command crossing. `make formal` writes the mutant copies into a
work folder (`FORMAL_WORK`, by default under `/tmp`), runs every task of every
proof with SymbiYosys and stops at the first task whose result differs from
the one expected. A task that times out or ends in an error counts as a
failure. Every proof also has tasks that are expected to fail, so every run
shows that the proof can fail and that the case it excludes can be reached.
The claim of `deskew_skip_overflow.sby` was false before the credit guard
on a start was added to `sweep_control`. abc pdr has not decided it, nor the
claim on the top's credit count beneath it, so neither is in `make formal`.
`make formal-deskew-skip` runs the expected failures, the credit count claim
for a bounded number of steps, and a simulation of the case that used to
reach the cycle it excludes. `deskew_skip_induction.sby` decides the same
claim by k-induction on a model with one clock (`make
formal-deskew-induction`, about 30 minutes, also outside `make formal`).

| proof | mutant | mutated line | input rule assumed | engine |
|---|---|---|---|---|
| `deskew_held_upper.sby` | partition 104 | `rtl/deskew_buffer.sv:67`, the branch `else if (held_valid & held_upper)` sets `held_upper` to 1 instead of 0 | `test_mode` is 0 outside mode `shift` (the specification, Test modes) | abc pdr |
| `chain_status_reset.sby` | partition 101 | `rtl/rxss_chain.sv:253`, `sts_elastic_overflow` takes the elastic buffer's flag during a core reset instead of 0 | `rst_core_n` is asserted for at least 60 ns (the specification, Resets) | abc pdr |
| `bank_pipeline.sby` (`address`) | top 30 | `rtl/bank_pipeline.sv:69`, the SRAM address ignores `write_pending` and takes the dump or record address | `SLOT_LENGTH` is at least 384 (the interface, Registers), and a dump is refused while a sweep runs, a start while a dump is leaving (the specification, Result link and Start conditions) | abc pdr |
| `bank_pipeline.sby` (`energy`) | top 7 | `rtl/bank_pipeline.sv:135`, bit 1 of the saturated energy `32'hffff_ffff` inverted | `PASS_COUNT` is at most 16 (the interface, Registers) | abc pdr |
| `config_crossing.sby` | crossing of release 1.1 (`released_*` tasks) and the crossing before a voided command was sent again at once (`previous_owed_lost`) | the whole file, `rtl/config_crossing.sv` of commits `bfd7e42` and `ceb0418` | resets of at least six `cfg_clk` cycles, released together at power-up, and for the claim on a voided command a cfg reset that begins after the core's first clock edge out of reset | abc pdr, abc bmc3 |
| `scan_flop_shift_proof.sv` (`make formal-scan-flop`) | none | none | `scan_en` is 1 in mode `shift` (the specification, Test modes) | yosys sat, induction |
| `credit_reset_start.sv` (`make formal-credit-reset`, a simulation) | partition 97 | `rtl/rxss_chain.sv:255`, `aln_credit` takes 1 instead of 0 during a core reset | `rst_core_n` asserted for at least 60 ns and a command sent during the reset (the specification, Resets), idle lane clocks one at a time inside a field (the specification, Lane word) | Verilator |
| `deskew_skip_induction.sby` (`make formal-deskew-induction`) | partition 27 | `rtl/deskew_buffer.sv:107`, `overflow_event` ignores `skip` | `rst_core_n` and `rst_lane_n` asserted for at least 60 ns (the specification, Resets), `test_mode` 0, registers within their ranges (the interface, Registers), chains 1 to 7 send no credit at a count of 62 or more | smtbmc yices, k-induction at depth 5; abc bmc3 |
| `deskew_skip_overflow.sby` (undecided) | partition 27 | `rtl/deskew_buffer.sv:107`, `overflow_event` ignores `skip` | `rst_core_n` and `rst_lane_n` asserted for at least 60 ns (the specification, Resets), `test_mode` 0, registers within their ranges (the interface, Registers) | abc pdr (undecided), abc bmc3, Icarus |

## Held word of the deskew buffer

The miter runs `deskew_buffer` and its mutant side by side from a start of
zeros, with every input free and registered on the core clock, and compares
all outputs at every time step. Task `equal` proves them equal. The mutant
leaves `held_upper` set once a word is used up, but `held_upper` selects only
the half of `held_data` that the next cycle writes into `entry_data`, and an
entry is written into the buffer only when `entry_valid` was set from
`held_valid`. In mode `shift` the row clock gates are open and every row takes
`entry_data` whether it is valid or not, so the proof holds `test_mode` at 0.
The proof sets `BUFFER_DEPTH` to 4, because at the partition's 32 entries abc
pdr had not decided after 25 minutes. The depth sizes only the storage rows,
the pointers and the count, none of which the mutated register drives.
Task `broken` compares the RTL with a copy whose `held_valid` stays set in
the same branch and must fail.

## Elastic overflow status in a core reset

The mutant loads the elastic buffer's overflow flag into
`sts_elastic_overflow` in every cycle of the partition's core reset, where the
RTL loads 0, so the two differ in the cycle after a reset cycle in which the
flag stands. The proof runs one partition on one core clock and checks that
the top never reads such a cycle. The lane clock holds each level for one to
three steps of the core clock's two per cycle, in any phase, which covers
440 MHz with drift and a lane fast enough to overflow the elastic buffer.
Lane resets and every lane and spine input are free. The top's core reset is
carried to `rst_core_n` through the two registers of the top, starts asserted
as at power-up, and is held for at least 60 core cycles each time. The top
reads the status only outside its own reset, which ends three cycles before
the partition's. Task `hold` proves that in each of those cycles the flag was
clear in the cycle before. The script connects the partition's `core_reset`
register and the output of its overflow synchronizer to the proof's probes
after flattening.

Task `short_reset` allows resets of four cycles and must fail: an overflow
flag from before the reset then still stands when the top leaves reset. Task
`reach` claims that the flag never stands during a core reset, and must fail
with a trace of the case that the mutant passes on.

## Metric bank

`bank_pipeline.sby` runs one bank with its inputs registered on the core
clock. The SRAM model in `model/fakeram_256x64.sv` keeps one word at a free
fixed address and returns any value for every other address. Records come
at least 8 cycles apart, where a slot of 384 samples keeps them 192 cycles
apart, the record address moves only with a new record, as the crossbar
drives it, and no dump read comes within 8 cycles of a record.

Task `address` proves that while a write is pending no dump read is pending
and the record address equals `write_address`, so the mutant writes to the
same address as the RTL. Task `moving_address` lets the address move freely
and must fail.

Task `energy` gives every record the 28-bit energy that the crossbar passes on
and allows at most 16 records of the watched address from its first-pass
record on (a core reset starts over). It proves that a later pass never
finds the energy sum at 2^32, so the saturated value that the mutant changes
is never selected. Task `extra_pass` allows 17 records and must fail.

## Deskew overflow in the cycle of a skip

The mutant counts an overflow when a skip reaches a chain in the same cycle as
a write into its full deskew buffer. The RTL flushes the buffer for the skip
and counts nothing, so the two differ only in such a cycle. Task `hold`
claims that the cycle never occurs. It runs the top's `sweep_control` with
partition 0 on one core clock. The elastic buffer is replaced by
`model/elastic_buffer.sv`, whose read side the script drives from free inputs,
so the deskew buffer sees any word with any start flag in any cycle. Chains 1
to 7 are free inputs of `sweep_control`, but their markers are hidden while
chain 0's field runs, because every partition begins its field at the same
start or skip and counts the same advances. Commands, `link_busy`,
`ranker_done`, `field_written` and the core and lane resets are free. Both
resets are held for at least 60 core cycles, and the registers stay within
their ranges.

Without the credit guard on a start the claim is false, and the cycle is
reached with legal lanes and register values. It rested on the argument that a skip comes at the window close to a
chain that shows no marker, or to an aligned chain whose credit count has been
zero for `DROP_CYCLES` cycles, so that the buffer was empty a few cycles
before. Both cases hold only while the top's count equals the entries that
the partition will read, and a start taken in the cycle after the chains are
disarmed breaks that. The chains are then disarmed for two cycles only. The
partition flushes its buffer, but if a field arrives as the sweep ends, the
credits of its last two writes reach the top after the top has armed the
chains again, so the top's count stays two above the buffer. In the next field the top advances the chain past its
last entry. The partition drops the chain without a flush, while the top
keeps it aligned and goes on counting credits and advances. The partition
reads nothing more, so when the field ends its buffer still holds the rest of
that field and shows no marker. The next window then closes on another
chain's count and skips the chain in the cycle of a write into its full
buffer.

`deskew_skip_overflow_restart.sv` reached that cycle in simulation. It runs
`sweep_control` with partitions 0 and 1 and their RTL elastic buffers, with
`SLOT_LENGTH` 1024, `WINDOW_START` 256 and `WINDOW_LENGTH` 64. Both lanes run
at 440 MHz and send fields back to back. Lane 1 starts four words before
lane 0, and its clock runs 1.2 ns behind lane 0's. Lane 0 idles for two
single clocks, 10 and 6 words before the end of the second sweep's first
field. The first sweep has one sector and gets `ranker_done` early, and the
second sweep, of two sectors, is started `+take_after=N` cycles after the
first disarmed cycle (1 by default). On the RTL of commit `1c30f99` the top's
count of chain 0 stayed two above the buffer, and a skip met a write into
the full buffer:

```
restart: cycle 4984, chains disarmed in cycle 4979 and armed again, chain 0 buffer 0 entries, top count 2
restart: cycle 14263, partition drops chain 0 with an empty buffer, top aligned 1, top count 0
restart: cycle 14299, window closes, markers 10, chain 0 buffer 31 entries
restart: cycle 14301, skip of chain 0 with 32 entries, write request 1
restart: deskew overflow flags 00, CHAIN_FLAGS 000001
```

With mutant 27, chain 0's flag was 1 and `CHAIN_FLAGS` read 010001. The
cycle depends on the exact lane phases: with lane 1 0.9 ns behind lane 0
instead of 1.2 ns, the skip came one cycle early, with 32 entries and no
write.

`sweep_control` now loads each chain's credit guard with two cycles on a
start, so the credits of writes that the partition flushes on the disarm
are not counted. `make formal-deskew-skip` runs the simulation with the RTL,
with the start one cycle later and with mutant 27, and each run fails if the
top's count of chain 0 ever rises above the entries in its buffer, if a skip
meets a write into a full buffer, or if a chain is skipped or dropped. Each
run takes about 6 seconds. With the guard every run passed and printed:

```
restart: cycle 4984, chains disarmed in cycle 4979 and armed again, chain 0 buffer 0 entries, top count 0
restart: deskew overflow flags 00, CHAIN_FLAGS 000000, top count at most 0 above the buffer
```

Without the guard the same simulation fails with the count two above the
buffer (one above with `+take_after=2`).

Task `count` states that invariant for every input: the top never counts
more entries of chain 0 than the partition's deskew buffer holds. The top's
side adds the credits still on their way, unless the count is being
cleared, and the takes of the last two cycles, whose pops have not reached
the buffer yet. A lane reset or an overflow empties the buffer before the top
hears of it, so the claim is not checked from the partition's `aln_flush`
until two cycles after the top's registered flush. The task also claims
that every entry that the partition pops was taken by the top two cycles
before, in a cycle that did not clear its count. Task `hold` checks both
claims together with its own. Task `count_bounded` checks them for 230
steps, of which the resets take the first 120, and passes. Task
`count_flush_counted` runs them on a copy of `sweep_control` whose count a
flush does not clear, and fails at step 141.

Tasks `hold_one_clock` and `count_one_clock` state the same claims on a
model with one clock, where every time step is a core cycle. The script cuts
the deskew buffer's head marker from its clock-gated storage rows, and the
proof keeps it equal to a model of their marker bits, which leaves no gated
clock or latch in the model and halves its flip-flops. On that model abc
bmc3 reaches the failures of `free_skip`, `reach_overflow`,
`reach_skip_write` and `count_flush_counted` in cycles 98, 98, 81 and 71,
the same cycles as the steps 195, 195, 161 and 141 of the model with two
time steps per cycle.

abc pdr decided none of the four unbounded tasks in runs of 25 to 30
minutes. The frames of `count` and `hold` count time steps, two to a core
cycle, and those of the one-clock tasks count core cycles:

| task | frames reached |
|---|---|
| `count` | 67 |
| `hold` | 82 |
| `count_one_clock` | 37 |
| `hold_one_clock` | 36 |

The script maps the arrays of `sweep_control` to flip-flops before the
clocks are converted. Without that, yosys `sim` replays a trace with the
credit counts stepping on both clock edges, although abc bmc3 finds no such
failure in 230 steps.

The simulation drives `ranker_done` and `link_busy` of `sweep_control`
directly. The testbench case `restart/disarm_plus_1` runs the whole top
through its ports, and there a start written 13 lines before the marker of
the field that arrives as the first sweep ends is taken in the cycle after
the disarm with seed 1.

Before the arrays were mapped, abc pdr did not prove `hold` in 60 minutes
with the guard (frame 34 at most). Without the guard it did not prove it in
24 minutes (frame 29 at most), nor in 23 minutes with `SLOT_LENGTH` held at 8
and only chains 0 and 1 enabled. abc bmc3 on `hold` with `SLOT_LENGTH` held
at 8, 16 and 32 reached steps 226 to 240 in about 7 minutes without a
failure, where the simulated case needs more than 28,000 steps of the proof's
time base. With the register ranges and an assumed gap of at least four
cycles between a disarm and the next start, abc pdr reached frame 27 in 8
minutes and was stopped. That gap is no input rule, so such a proof would not
count.

The other tasks are expected to fail and do, each within 7 seconds of abc
bmc3. Task `free_skip` lets a skip reach the partition in any cycle and fails
at step 195. Task `reach_overflow` claims that no write ever meets a full
buffer and fails at step 195, and task `reach_skip_write` claims that no skip
ever meets a write and fails at step 161. They run without traces (`aigsmt
none`), because the trace replay in yosys-smtbmc had not ended after a minute.

Before the lane reset was held for 60 cycles, abc bmc3 found a failing trace
at step 103 with a lane reset of a few cycles (`SLOT_LENGTH` 8, chains 0 and
1). The lane reset flushes chain 0 in the cycle that the window closes. The
top starts the chain with a count of zero, but the partition leaves its reset
before the top drops the chain for lack of credit, so the top counts the
chain's new credits and advances while the partition reads nothing. The buffer
then fills, and the skip that finally drops the chain meets a write into it.
The specification's 60 ns minimum keeps the partition in reset until the top
has dropped the chain.

## Deskew overflow in the cycle of a skip, by induction

`deskew_skip_induction.sby` decides the claim of `deskew_skip_overflow.sby`
on a model with one clock, in which every time step is a core cycle. It
contains `sweep_control`, partition 0 (the RTL `rxss_chain`) and the core
reset through the top's two registers. The elastic buffer model hands the
deskew buffer any word with any start flag in any cycle. Chains 1 to 7 are
free inputs, but show a marker only while chain 0 is outside a field. The
script cuts the head marker from the clock-gated rows, and the proof keeps it
equal to a copy of their marker bits, with `test_mode` at 0.

Task `hold` proves that a skip never meets a write into a full buffer,
together with the claims it rests on: the top's count of chain 0 never
exceeds the buffer and falls at most three entries below it, the partition's
steps match the top's advances, the buffer holds only the current field from
its marker on, and a field never waits more than `DROP_CYCLES` for an
advance. Chains 1 to 7 send no credit at a count of 62 or more, because a
count never exceeds its buffer of 34 entries, which the proof shows for
chain 0. Registers without a reset start at zero, which matters only in the
first cycles of the power-up reset that clears them. Task `reach_full_write`
drops the skip from the claim and must fail, so a write into a full buffer
can be reached.

A chain gets a skip in two ways, and neither meets a full buffer. When the
marker window closes, the chain showed no marker two cycles earlier, and
outside a field a buffer with entries has its marker at the head, so the
buffer was empty four cycles before the skip and holds at most four entries
when it comes. A skip for lack of credit follows eight cycles of a zero
count, and the count never falls more than three entries below the buffer.

| task | engine | result | time |
|---|---|---|---|
| `hold` | smtbmc yices, k-induction at depth 5 | `successful proof by k-induction`, `DONE (PASS, rc=0)` | 22 min 8 s |
| `reach_full_write` | abc bmc3 | fails at frame 100, as expected, `DONE (FAIL, rc=0)` | 6 min 39 s |

A second run of `make formal-deskew-induction` at commit `5ed6347`, beside
the top's routed ECO, gave the same results in 20 min 36 s (`hold`) and
6 min 25 s (`reach_full_write`).

abc pdr proved 58 of the 118 outputs in about an hour and was stopped. yices
at depths 6 to 8 and z3 at depth 5 had not finished when they were stopped.
The proof was not run against mutant 27 itself. The two differ only from the
first cycle that the claim excludes.

The induction needed two behaviours of the RTL to be allowed, and neither
has been shown reachable or unreachable:

- A skip that comes during a lane reset is overridden by the reset, so the
  chain goes idle instead of discarding the rest of the field. If the lane
  reset ends inside the six-cycle guard after the skip, the top loses those
  credits, and the count can then stay up to three entries below the buffer
  (never above it). The specification, Credits, has the two equal.
- A deskew overflow in the cycle before a start leaves the partition aligned
  on an empty buffer and still discarding. The chain is then dropped at the
  next advance, without a flush.

## Credit count after a core reset

The mutant loads 1 into `aln_credit` in every cycle of the partition's core
reset, where the RTL loads 0. The top can count such a credit only when a
chain is armed and its count is no longer held clear. Cycles are counted from
the first core cycle in which the top's `core_reset` is low (cycle 0):

| signal | value |
|---|---|
| `core_reset` of the top | high up to cycle -1 |
| `rst_core_n` of the partition, after the top's two registers | high from cycle 2 |
| `core_reset` of the partition | high up to cycle 2 |
| `aln_credit` of the mutant | high up to cycle 3, then the credit of the cycle before |
| `credit_in` of `sweep_control`, cleared by the top's reset | high in cycles 1 to 4 with the mutant |
| `arm` of the partition | low up to cycle 3 |

A start taken in cycle s arms the chains from cycle s + 1 and loads every
start guard with 2. The count is held clear up to cycle s + 2 and takes
`credit_in` from cycle s + 3 on. With the mutant the count ends 2 above the
buffer for a start in cycle 0, 1 above for a start in cycle 1, and equal for
any later start. The buffer is empty at that point, because the partition is
armed from cycle 4 and writes nothing before the next marker. Only a disarm, a
skip or a flush clears the excess, so it lasts the whole sweep.

A start in cycle 0 is a legal input. A start that the cfg side sends during a
core reset toggles the request while the core is in reset, and the crossing
takes it in the first cycle after the reset, with `sweep_running` and
`link_busy` clear.

The excess shows only when a buffer runs empty. The top advances while its
count is at least 1. The count lags the buffer by the writes of the last three
cycles, and the pop of an advance comes two cycles after the take, so when the
pop comes the buffer holds the count less the excess plus the writes of four
cycles. With the RTL the buffer therefore never runs empty. A lane that sends
every clock writes in nearly every cycle, and the excess of 2 stayed hidden in
every run without idle lane clocks. An idle lane clock stops the writes for
three cycles, and the buffer of the chain that paces the advances then falls
to 2 entries with the RTL and to 0 with the mutant. The partition drops the
chain on the next advance, while the top keeps it aligned and goes on counting
its credits. The buffer then fills and overflows, and the top drops the chain
on the flush. The `resets` case takes a start in cycle 0, but its run has no
idle lane clocks, so it passes with the mutant. Run by hand with `+pause=97`
added, the same case fails with the mutant, in report 1 and in `CHAIN_FLAGS`,
and passes with the RTL.

`credit_reset_start.sv` simulates the case. It runs the top's core reset
synchronizer and its two partition reset registers, `config_crossing`,
`sweep_control`, and partitions 0 and 1 with their RTL elastic buffers. The
core runs at 1 GHz, `cfg_clk` at 100 MHz and both lanes at 440 MHz, lane 1's
clock `+lane_phase` ps (700 by default) behind lane 0's. The sweep has two
sectors, with `SLOT_LENGTH` 384, `WINDOW_START` 256 and `WINDOW_LENGTH` 64.
The core is reset for 60 ns, and the start is sent one cfg cycle into the
reset. Both lanes send fields back to back from 300 ns after the reset, lane 1
four words ahead of lane 0, and idle for one clock at every 97th word of a
field (`+idle_every`, 0 for none). A run fails when the start is not taken in
the expected cycle, when the sweep does not run both fields, when the top's
count of a chain rises above the entries in its deskew buffer, when the
partition advances an aligned chain on an empty buffer, or when a chain flag
or deskew overflow flag is set. `+send_after=4 +reset_length=64000
+take_expected=1` sends the start later and ends the reset 4 ns later, which
moves the take to cycle 1.

`make formal-credit-reset` writes the mutant copy with `mutate.py`, builds
both with Verilator, runs the RTL three times and the mutant once, and fails
unless every RTL run passes and the mutant's run fails on an advance into an
empty buffer. The builds take about 8 seconds each and every run less than a
second, under 20 seconds in all.

| run | start taken | result |
|---|---|---|
| RTL | cycle 0 | pass |
| RTL, `+lane_phase=2200` | cycle 0 | pass |
| RTL, start in cycle 1 | cycle 1 | pass |
| mutant 97 | cycle 0 | fails as expected, count 2 above the buffer, empty advances |
| mutant 97, start in cycle 1 (by hand) | cycle 1 | fails on the count alone, 1 above the buffer |

Among other lines, the mutant's run prints:

```
credit_reset: cycle 5, top count of chain 0 is 2, 2 above its buffer
credit_reset: cycle 319, window closes, markers 11, top counts 3 11, buffers 3 10
credit_reset: cycle 761, chain 0 advanced on an empty buffer, top aligned 1, top count 0
credit_reset: cycle 1198, chain 1 advanced on an empty buffer, top aligned 1, top count 0
credit_reset: cycle 2102, window closes, markers 01, top counts 21 0, buffers 23 0
credit_reset: 2 windows, CHAIN_FLAGS 030003, deskew overflow flags 11, top counts at most 2 2 above the buffers
```

With lane 1's phase at 0, 0.3, 0.7, 1.1, 1.5, 1.9, 2.2, 3.0 and 4.0 ns, and
with an idle clock every 31, 53 or 97 words, the RTL passed and the mutant
failed in the same way. With `+idle_every=0` the mutant's counts stay 2 above
the buffers for the whole sweep, but no advance finds a buffer empty and no
flag is set, which is what the `resets` run sees. With the start in cycle 1
the mutant's count stays 1 above the buffer, and with idle clocks every 31, 53
or 97 words no advance finds a buffer empty and no flag is set. No run here
shows an excess of 1 at an output, and none shows that it never can.

## Command crossing

`config_crossing.sby` runs `config_crossing` on two free clocks. The core
clock gives at least three edges in every cfg cycle, and a cfg cycle lasts at
most 24 time steps. The synchronizer model in `model/sync_cell.sv` lets any
change slip by one cycle. Each reset lasts at least six cfg cycles and is
released on an edge of its own clock, and both resets are held together at
power-up. The proof sends commands as the register file does, one at a time
and the next only after `command_done`. One command, the watched one, carries
code 2 and is sent once at a time that the solver picks. Every other command
carries code 1. The script connects the crossing's `core_reset_seen` to the
proof's probe after flattening.

Task `safety` proves these claims:

- The core takes a command only outside its reset and never with code 0, and
  takes the watched command only after it was sent.
- `command_done` comes only while a command is outstanding, and for the
  watched command it carries the refusal of the core's last take.
- `command_done` is never high while `core_reset_seen` is high.
- At `command_done` of the watched command the core has taken it, and no core
  reset that the cfg side has seen has come after the last take.
- The core takes the watched command at most once between two core resets.
- A watched command whose answer a core reset voided is taken again at the
  core's first clock edge out of that reset, and no other command is taken
  before it, provided that the resets do not overlap in the sense given
  under Command voided by a core reset.

Task `live` proves them as well, and that the watched command gets
`command_done` within 24 cfg cycles of its send or of the end of the last
reset, unless a cfg reset abandons it.

A core reset counts as seen from the third cfg edge at which it is high,
because by then the synchronizer shows it even when the change slips.
`command_done` can still come for a take that a core reset follows by fewer
edges, since the cfg side has not seen that reset yet. Note that such a
command can have been aborted by the reset although it was acknowledged.
Task `reach_done_unseen_reset` shows this case, with `command_done` high while
`core_reset` is high.

### Command voided by a core reset

When the cfg side reads an answer while it sees the core in reset, or an
answer marked aborted, it withholds `command_done` and inverts the request
toggle again at once. The core holds the command through its reset and takes
it at its first clock edge out of reset. The command then waits in the
toggle, so a cfg reset that comes after that edge finds it already taken.

The watched command counts as owed from the first cfg edge at which the core
has taken it, a seen core reset has followed the take and the command is
still outstanding. It stays owed through a later cfg reset, until the core
takes it again. The claim checks that no other command is taken while it is
owed. A lost command shows up in this way, because the cfg reset frees the
register port and the next command is then taken in its place.

The claim needs the resets not to overlap, in the following sense. A clock
edge of the core counts as out of reset when `core_reset` was low in the time
step before it, because that is the value that the crossing's core registers
sample. The cfg reset must begin after at least one such edge
(`RESET_GAP`, 1 by default) and must not be high together with `core_reset`.
A cfg reset that breaks either rule excuses the claim for that command. Both
toggles are then cleared, as the specification allows for resets of both
domains at the same time (the specification, Resets).

The rule is needed. Task `reach_close_cfg_reset` sets `RESET_GAP` to 0 and
fails at step 170. In its trace `core_reset` falls and the cfg reset begins
in the same time step. At the next cfg edge the cfg side still sees the core
in reset, so it clears the request toggle and `command_hold` before the
core's first edge out of reset. The core takes nothing, and the next command
is taken at step 170. The specification (Resets) turns this into a rule on
the time from `rst_core_n` rising to `rst_cfg_n` falling. The proof starts
from `core_reset` and does not contain `reset_sync`, so that rule at the
ports is not proved here.

Task `reach_retake_cfg_reset` shows a take, a core reset, the second take
and then a cfg reset. The core takes the watched command and is reset, the
cfg side voids the answer and inverts the toggle, and the core takes the
command again at its first edge out of reset. A cfg reset begins in the time
step of that edge, and at the next cfg edge the cfg side, which still sees
the core in reset, clears its toggle and `command_hold`. The command has
already been taken, so nothing is lost.

Task `previous_owed_lost` checks the same claim alone on the crossing of
commit `ceb0418`, which sent a voided command again only once it no longer
saw the core reset, and fails at step 170. In its trace a cfg reset begins
one core edge after the core reset, while the cfg side still waits to send
the command again and sees the core in reset. The cfg side clears its toggle
and `command_hold`, the core realigns its toggle on a request with code 0,
and the next command is taken in place of the watched one.

### Crossing results

Every task other than `safety` and `live` is expected to fail and shows a
trace:

| task | claim that fails | case shown |
|---|---|---|
| `reach_done` | no `command_done` for the watched command | the watched command is answered |
| `reach_core_reset` | no such `command_done` after a core reset while it was outstanding | the command waits through a core reset and is answered |
| `reach_abandoned_taken` | no cfg reset abandons the watched command once it was taken | the core takes a command whose transfer a cfg reset abandoned |
| `reach_abandoned_dropped` | no abandoned watched command stays untaken with both sides out of reset | an abandoned command that the core has not taken |
| `reach_resend` | no `command_done` after two takes | the answer is voided by a core reset, the command is taken again after the reset and answered |
| `reach_done_unseen_reset` | no `command_done` for it while `core_reset` is high | the core takes the command just before a reset that the cfg side has not seen yet |
| `reach_retake_cfg_reset` | no cfg reset, begun after the second take, while the cfg side still sees the core reset | the command voided by a core reset survives a cfg reset that follows the core reset |
| `reach_close_cfg_reset` | the claim on the owed command, alone, with `RESET_GAP` 0 | a cfg reset that begins before the core's first edge out of reset loses the command |
| `released_ack_in_reset` | no `command_done` while `core_reset_seen` is high, alone, on the crossing of release 1.1 | the fault of release 1.1 |
| `released_ack_aborted` | no `command_done` after a seen core reset without a new take, alone, on the crossing of release 1.1 | the fault of release 1.1 |
| `previous_owed_lost` | the claim on the owed command, alone, on the crossing of commit `ceb0418` | a cfg reset just after a core reset loses the voided command |

In the trace of `reach_resend` the core takes the watched command and is
reset right after. The cfg side reads the answer with `core_reset_seen` high,
withholds `command_done` and inverts the toggle again, and the core takes the
command at its first edge out of reset. A further core reset follows the
second take in the same trace, which the cfg side has not seen when it gives
`command_done`.

`make formal-mutants` writes the crossing of release 1.1 from commit `bfd7e42`
for the two `released_*` tasks, and the crossing of commit `ceb0418` for
`previous_owed_lost`. Both `released_*` tasks fail at step 83. In the trace of
`released_ack_in_reset` the core leaves its reset for less than one cfg cycle,
takes a command and is reset again, and the cfg side, which has seen the core
in reset throughout, gives `command_done`. In the trace of
`released_ack_aborted` the core takes the watched command and is reset right
after, and the cfg side reads the answer three cfg edges into the reset and
gives `command_done` for it.

The claims of `safety` also hold on a copy of the crossing whose
`answer_void` leaves out `aborted_seen` (abc pdr, 13 min 34 s). Under these
input rules `core_reset_seen` alone already voids every answer that a seen
reset aborted, so no task shows what the abort bit adds.

The bmc tasks use CaDiCaL (`abc bmc3 -c`), which reaches step 170 of
`previous_owed_lost` in about 3 minutes against 29 minutes with the default
solver. The results below come from one run of every task with three tasks
at a time on a shared machine. The times count the engine only.

| task | engine | result | step | time |
|---|---|---|---|---|
| `safety` | abc pdr | pass | | 15 min 9 s |
| `live` | abc pdr | pass | | 27 min 39 s |
| `reach_done` | abc bmc3 -c | fails as expected | 89 | 18 s |
| `reach_core_reset` | abc bmc3 -c | fails as expected | 89 | 13 s |
| `reach_abandoned_taken` | abc bmc3 -c | fails as expected | 71 | 10 s |
| `reach_abandoned_dropped` | abc bmc3 -c | fails as expected | 83 | 12 s |
| `reach_resend` | abc bmc3 -c | fails as expected | 125 | 1 min 12 s |
| `reach_done_unseen_reset` | abc bmc3 -c | fails as expected | 89 | 17 s |
| `reach_retake_cfg_reset` | abc bmc3 -c | fails as expected | 107 | 31 s |
| `reach_close_cfg_reset` | abc bmc3 -c | fails as expected | 170 | 3 min 2 s |
| `released_ack_in_reset` | abc bmc3 -c | fails as expected | 83 | 1 s |
| `released_ack_aborted` | abc bmc3 -c | fails as expected | 83 | 2 s |
| `previous_owed_lost` | abc bmc3 -c | fails as expected | 170 | 2 min 33 s |

The whole file took 27 min 42 s with `-j 3`, most of it in `live`. abc pdr
takes much longer on the claim on the owed command than on the other claims.
Without it `safety` was proved in 2 min 43 s, and with the claim that no
other command is taken, but not the first edge claim, it took 33 min 25 s.

## Scan flop in shift

The shift constraints of the top cut hold at the D pins of the crossings
between the cfg and core registers. Two copies of `SDFHx1` read from the kit's
Liberty function (LVT, RVT and SLVT) share the clock and `SI` and take any two
`D` values. With `SE` held at 1 their outputs agree at every step, proved by
induction, so no D value reaches a scan flop in mode `shift`. With `SE` free
the same proof fails, which the target checks as well. The Liberty conditions
the D hold check on `!SE` for the same reason; OpenSTA does not read that
condition.
