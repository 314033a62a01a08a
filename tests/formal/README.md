# Formal proofs

These proofs cover mutants of the sign-off mutation run that no legal test can
catch, and the command crossing. `make formal` writes the mutant copies into a
work folder (`FORMAL_WORK`, by default under `/tmp`), runs every task of every
proof with SymbiYosys and stops at the first task whose result differs from
the one expected. A task that times out or ends in an error counts as a
failure. Every proof also has tasks that are expected to fail, so every run
shows that the proof can fail and that the case it excludes can be reached.
`deskew_skip_overflow.sby` is not decided yet and runs only with
`make formal-deskew-skip`.

| proof | mutant | mutated line | input rule assumed | engine |
|---|---|---|---|---|
| `deskew_held_upper.sby` | partition 104 | `rtl/deskew_buffer.sv:67`, the branch `else if (held_valid & held_upper)` sets `held_upper` to 1 instead of 0 | `test_mode` is 0 outside mode `shift` (the specification, Test modes) | abc pdr |
| `chain_status_reset.sby` | partition 101 | `rtl/rxss_chain.sv:253`, `sts_elastic_overflow` takes the elastic buffer's flag during a core reset instead of 0 | `rst_core_n` is asserted for at least 60 ns (the specification, Resets) | abc pdr |
| `bank_pipeline.sby` (`address`) | top 30 | `rtl/bank_pipeline.sv:69`, the SRAM address ignores `write_pending` and takes the dump or record address | `SLOT_LENGTH` is at least 384 (the interface, Registers), and a dump is refused while a sweep runs, a start while a dump is leaving (the specification, Result link and Start conditions) | abc pdr |
| `bank_pipeline.sby` (`energy`) | top 7 | `rtl/bank_pipeline.sv:135`, bit 1 of the saturated energy `32'hffff_ffff` inverted | `PASS_COUNT` is at most 16 (the interface, Registers) | abc pdr |
| `config_crossing.sby` | none | none | resets of at least six `cfg_clk` cycles, released together at power-up | abc pdr, abc bmc3 |
| `scan_flop_shift_proof.sv` (`make formal-scan-flop`) | none | none | `scan_en` is 1 in mode `shift` (the specification, Test modes) | yosys sat, induction |
| `deskew_skip_overflow.sby` (not decided) | partition 27 | `rtl/deskew_buffer.sv:107`, `overflow_event` ignores `skip` | `rst_core_n` and `rst_lane_n` asserted for at least 60 ns (the specification, Resets), `test_mode` 0 | abc pdr, abc bmc3 |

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
and counts nothing, so the two differ only in such a cycle. The proof claims
that the cycle never occurs. It runs the top's `sweep_control` with partition
0 on one core clock. The elastic buffer is replaced by
`model/elastic_buffer.sv`, whose read side the script drives from free inputs,
so the deskew buffer sees any word with any start flag in any cycle. Chains 1
to 7 are free inputs of `sweep_control`, but their markers are hidden while
chain 0's field runs, because every partition begins its field at the same
start or skip and counts the same advances. Commands, configuration and the
core and lane resets are free, and both resets are held for at least 60 core
cycles.

The proof rests on this argument. A skip comes at the window close to a chain
that shows no marker, or to an aligned chain whose credit count has been zero
for `DROP_CYCLES` cycles. In both cases the chain's buffer was empty two to
four cycles before the skip arrives, so it holds at most four entries, far
from the 32 of a full buffer. A chain beyond the skew bounds (chain 0 in the
`overflow` case) fills and overflows its buffer while its field runs, but it
hides its marker only until that field ends, and then shows it together with
the other chains.

Task `hold` is not decided. abc pdr had not proved it after 24 minutes (frame
29 at most), nor in 23 minutes of a trial run with `SLOT_LENGTH` held at 8 and
only chains 0 and 1 enabled. It is therefore kept out of `make formal` and
runs on its own with `make formal-deskew-skip`, which fails until the proof is
found. Partition 27 stays a survivor.

The other tasks are expected to fail and do, each within a few seconds of abc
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

## Command crossing

`config_crossing.sby` proves that the command crossing executes every command
once, in order, and answers it, across resets of either side (`safety`,
`live`). The `reach_*` tasks are expected to fail, each with a trace of one
case the proof must cover.

## Scan flop in shift

The shift constraints of the top cut hold at the D pins of the crossings
between the cfg and core registers. Two copies of `SDFHx1` read from the kit's
Liberty function (LVT, RVT and SLVT) share the clock and `SI` and take any two
`D` values. With `SE` held at 1 their outputs agree at every step, proved by
induction, so no D value reaches a scan flop in mode `shift`. With `SE` free
the same proof fails, which the target checks as well. The Liberty conditions
the D hold check on `!SE` for the same reason; OpenSTA does not read that
condition.
