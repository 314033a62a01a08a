# Deskew skip through the register port

`deskew_skip_top_restart.sv` runs the whole `rxss_top` with the bank model
from `rtl/model` and drives it only at its ports. It shows that a host that
keeps the rules of the interface description (Register port, Requests that
meet) can have a start taken in the cycle after the chains are disarmed, and
that this reaches design review item DR-17 in the top: a skip of chain 0 in
the cycle of a write into its full deskew buffer, and chain 0 lost for a
whole field. `restart_case.py` writes the same stimulus as a case for the
file-driven testbench `tb/rxss_tb.sv`, which then fails on the RTL.

## How the start reaches the core

A write of 1 to `COMMAND` is sampled by the register file on a `cfg_clk`
edge. The command crossing loads the code on the next edge and inverts its
request toggle two edges later, three `cfg_clk` cycles after the write was
sampled. The toggle passes the two core flops of its synchronizer, and
`core_command_take` is high in the core cycle that follows. Nothing in the
path waits for core state. The core refuses a start only while
`sweep_running` or `link_busy` is set, and a start that arrives early is
refused and reported in `START_REFUSED`, which the interface allows.

`sweep_armed` falls after the last advance of the last field, and
`sweep_running` falls one cycle later if the report has been copied. The
earliest start is therefore taken in the cycle after the first disarmed
cycle, and the chains stay disarmed for two cycles only. Because `cfg_clk` is
asynchronous to `core_clk`, a write at the right time with the right phase
is taken in exactly that cycle. No interface rule rules this out.

Two conditions in the core must hold as well. The beam report must have been
copied and must have left the link by then. In the run below the report's
last word left 297 advances before the end of the field, 55 advances after
the window of slot 7 closed. With `SLOT_LENGTH` - `WINDOW_START` -
`WINDOW_LENGTH` below about 112 samples (56 advances, for example the reset
values 384, 256 and 64) the report is still leaving at the disarm and the
start is refused. This threshold comes from one run and is an estimate. A
host that reads `SWEEP_RUNNING` as 0 before it writes the start cannot hit the
cycle, because the status synchronizer, the read and the command crossing
take about seven `cfg_clk` cycles. In the same run such a host had its dump
command taken 81 cycles after the second sweep disarmed the chains.

## Stimulus

The lanes are those of the simulation of `sweep_control` with two partitions
in `tests/formal`, started 568 ns later (twice the 284 ns after which the
lane and core clocks repeat their phases), so every core cycle below is that
simulation's cycle plus 568. Lanes 0 and 1 run at 440 MHz and send fields of
2,048 words back to back. Lane 1's clock runs 1.2 ns behind lane 0's, and its
stream starts four words earlier, so its line 0 arrives 7,888 ps before lane
0's. Lane 0 idles for one clock before words 2,038 and 2,042 of its third
field (lines 6,134 and 6,139). Chains 2 to 7 are disabled. `res_ready` is
held high. `cfg_clk` has its rising edges at 6 ns + n x 10 ns, and edge n
samples a request raised at the falling edge before it.

| cfg edge | transfer | core cycle of the take |
|---|---|---|
| 10, 12, 14, 16, 18 | write `CHAIN_ENABLE` 0x03, `SECTOR_COUNT` 1, `SLOT_LENGTH` 1024, `WINDOW_START` 256, `WINDOW_LENGTH` 64 | |
| 20 (cfg_ack at edge 27) | write `COMMAND` 1 | 238 |
| 29 | write `SECTOR_COUNT` 2, while the first sweep runs | |
| 551 (cfg_ack at edge 558) | write `COMMAND` 1 | 5,548 |
| 560 | read `STATUS`, expect `START_REFUSED` 0 | |

The first start's `cfg_ack` comes about 600 ns before the first marker
(lane 0's line 0 at 884.9 ns, lane 1's 7.9 ns earlier). The second start is
sampled when lane 0 is at line 2,037, eleven lines before the marker of the
field that arrives as the first sweep ends.
That field is missed by both sweeps, as fields between sweeps are. The second
sweep takes the fields at lines 4,096 and 6,146, 4.6 us and more after its
`cfg_ack`. After the second report the bench reads `CHAIN_FLAGS`, polls
`STATUS` until bits 2:0 are clear, and dumps the banks.

The bench passes when the second start is taken, not refused, in the cycle
after the first disarmed cycle, a skip of chain 0 meets a write into its
full buffer, the deskew overflow flag of chain 0 is 1 exactly when the run
has `+mutant`, chain 0 is the only chain skipped, and chain 0's eight
entries of sector 1 are not valid. `+cfg_phase_ps=N` and
`+second_start_edge=N` move the second start.

## Running it

Run these from the repository root:

```
iverilog -g2012 -s deskew_skip_top_restart -o /tmp/deskew_top.vvp rtl/rxss_pkg.sv \
  $(ls rtl/*.sv | grep -v rxss_pkg) rtl/model/fakeram_256x64.sv eco/formal/deskew_skip_top_restart.sv
vvp -n /tmp/deskew_top.vvp
```

For mutant 27 of the partition, replace `rtl/deskew_buffer.sv` by the copy
that `make formal-mutants` writes and run `vvp` with `+mutant`. Each run
takes about 25 seconds with Icarus Verilog 13.0.

To run the case in the testbench, write it and build the testbench as
sign-off does:

```
python3 eco/formal/restart_case.py /tmp/rxss_cases
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module rxss_tb -Mdir /tmp/rxss_tb -o rxss_tb \
  rtl/rxss_pkg.sv $(ls rtl/*.sv | grep -v rxss_pkg) rtl/model/fakeram_256x64.sv tb/rxss_tb.sv
/tmp/rxss_tb/rxss_tb +test=restart +cases=/tmp/rxss_cases +seed=1 +period_ns=1
```

The testbench must end in `BENCH FAIL` on the RTL until DR-17 is corrected.
It exits with 0 either way, so read its last line.

## Results

Runs on the RTL of commit `18240d8` printed, among other lines:

```
restart top: cycle 5547, chains disarmed, sweep running 1, report done 1, link busy 0
restart top: cycle 5548, command 1 taken, refused 0
restart top: cycle 10200, window closes, markers 11, chain 0 buffer 2 entries, top count 3
restart top: cycle 14831, partition drops chain 0 with an empty buffer, top aligned 1, top count 0
restart top: cycle 14867, window closes, markers 10, chain 0 buffer 31 entries, top count 11
restart top: cycle 14869, skip of chain 0 with 32 entries, write request 1
restart top: cycle 19159, report 1 received, header 52001001, 298 advances of the field left
restart top: CHAIN_FLAGS 000001, deskew overflow flags 00
restart top:   chain 0 sector 1: 00000000_00000020 00000000_00000020 ... (8 entries)
```

The lanes keep the lane rules, and lane 0 lags lane 1 by at most 12.4 ns
(11 entries, within the depth of 16), so the specification expects chain 0
aligned in every field, a report header of 52001000, `CHAIN_FLAGS` 000000 and entries
00000020_00000081 (valid, count 1) for chain 0 in sector 1. The RTL skips
chain 0 in sector 1, so its report header, `CHAIN_FLAGS` and eight bank
entries differ from that.

| second start taken | RTL | mutant 27 |
|---|---|---|
| in the first disarmed cycle (5,547) | refused, no second sweep | not run |
| one cycle later (5,548) | `CHAIN_FLAGS` 000001, chain 0 entries of sector 1 not valid | `CHAIN_FLAGS` 010001, same entries |
| two cycles later (5,549) | 000000, every entry valid | 000000, every entry valid |
| three cycles later (5,550) | 000000, every entry valid | not run |
| eleven cycles later (5,558) | 000000, every entry valid | 000000, every entry valid |

Only the take in the cycle after the first disarmed cycle reaches the case.
In that run the mutant differs from the RTL only in the deskew overflow flag
of chain 0, and the report words are the same. The bench failed, as it must,
on the runs with a later take and on the mutant run without `+mutant`.

## Case for the testbench

`restart_case.py FOLDER` writes the case `restart` into `FOLDER/restart` in
the format of the verification document (Case files), for the testbench's
`+cases=FOLDER +test=restart`. It uses the same streams as above with the
scene data of the generator, lane delays of 8,196 ps and 336 ps, and
`drift` 0. The delays were found by trying lane phases with seed 1. The
testbench adds a start phase of its own to each lane (28 ps more to lane 0
than to lane 1 with seed 1), and its lane clock runs at exactly 440 MHz, so
its phases move by 1.5 ns per field against those of the top-level bench.
The events are:

| event | kind | field, offset (lane 0 lines) | action |
|---|---|---|---|
| 0 | 1 | 0, -160 | start, first sweep of one sector |
| 1 | 3 | 0, +100 | write 2 to `SECTOR_COUNT` |
| 2 | 1 | 0, +2036 (field 1, -12) | start, second sweep of two sectors |
| 3 | 2 | 3, +2648 | dump once the report has left |

The reference model refuses a start that meets the end of a sweep, because
its outcome depends on timing. The expected reports and dump therefore come
from the model with event 2 at field 1, +1700, where the model takes the
same fields 2 and 3 for the second sweep, and every field of chains 0 and 1
is aligned. The testbench was built with Verilator 5.046 from the RTL of
commit `18240d8` and run with `+period_ns=1`. It placed event 2 at 6,718 ns,
the chains were disarmed in cycle 6,756 and the start was taken in cycle
6,757. With seed 1 it printed:

```
[  20373.500 ns] ERROR: report 1 word 0: expected 52002000, got 52002001
[  20390.000 ns] CHAIN_FLAGS 000001 after report 1
[  27239.500 ns] ERROR: dump 0 word 128 (address 8, chain 0, energy): expected 00002868, got 00000000
[  27239.500 ns] ERROR: dump 0 word 129 (address 8, chain 0, flags): expected 00930981, got 00000020
[  27239.500 ns] ERROR: dump 0: 16 words differ in all
10 errors
BENCH FAIL
```

| seed | RTL | mutant 27 |
|---|---|---|
| 1, 3, 5, 8 | 10 errors, `CHAIN_FLAGS` 000001 | 12 errors, `CHAIN_FLAGS` 010001 |
| 2, 4, 6 | 10 errors, `CHAIN_FLAGS` 000001 | 10 errors, `CHAIN_FLAGS` 000001 |
| 7 | passes | passes |

With seed 7 the start was also taken in the cycle after the disarm, but
chain 0 was not skipped. With event 2 at field 1, -11, the start was taken
ten cycles later and the testbench passed with seed 1, and it also passed
with event 2 at field 1, +1700, where the model placed it. The two extra
errors of the mutant are the deskew overflow bit of chain 0 in `CHAIN_FLAGS`
after the report and at the end.

## Partition mutant 27

The mutant differs from the RTL only in a cycle in which a skip meets a
write into a full deskew buffer, where it counts an overflow. The run above reaches that cycle through the
register port, so no proof can show it unreachable. The mutant is visible at
the top, because `CHAIN_FLAGS` reads 010001 where the RTL reads 000001, but
in that case the RTL itself departs from the specification, which expects
000000. A case whose expected files follow the specification therefore fails
on the RTL as well as on the mutant until DR-17 is corrected.

## After the fix

With `+fixed` the bench expects the corrected RTL of `eco/rtl.patch`
instead. It then fails if a skip meets a write into a full buffer, if
`CHAIN_FLAGS` is not 000000, or if any of chain 0's 16 entries is not valid.
Runs with Icarus Verilog 13.0 printed:

| RTL | run | second start taken | result |
|---|---|---|---|
| commit `3d841ae` | `+fixed` | cycle 5,548, the cycle after the disarm | `FAIL, skip on a full buffer 1, CHAIN_FLAGS 000001, 8 of chain 0's 16 entries not valid` |
| commit `3d841ae` with `eco/rtl.patch` | `+fixed` | cycle 5,548 | `chain 0 aligned in every field, CHAIN_FLAGS 000000, all 16 entries valid` |
| commit `3d841ae` with `eco/rtl.patch` | default | cycle 5,548 | `FAIL, no skip met a write into a full buffer` |

`restart_case.py` is kept for the released model. With `eco/model.patch`
the model takes a start marked for the end of a sweep itself, and the case
`restart/disarm_plus_1` of `model/make_cases.py` replaces it. That case has
the same streams and the same expected reports and dump, with both lane
delays 10,272 ps longer and the start one line earlier, so that the
testbench with seed 1 takes it in the cycle after the disarm.

## Not checked

The top-level bench ran one lane phase and one cfg phase per take cycle, on
the RTL with Icarus Verilog. The testbench case ran seeds 1 to 8 with
Verilator. No netlist was simulated. The expected files of the case rest on
a start placed where the model takes it, not on a model of the start in the
cycle after the disarm. Synchronizer metastability is not modelled. At a
phase close to a core edge it moves the take by one core cycle, which shifts
the phase that hits the cycle but does not remove it.
