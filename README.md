# RXSS receive sector-sweep engine

RXSS is the receive sector-sweep engine of a 60 GHz mesh node in ASAP7. It
takes eight recovered 440 MHz lanes of samples into one 1.0 GHz core clock,
aligns the eight receive chains on the training-field start marker,
correlates each chain against the complementary Golay pair Ga128 and Gb128,
accumulates one energy record per chain, transmit sector and receive weight
vector in eight 256 x 64 metric banks, and reports up to eight disjoint
beams on a 32-bit valid/ready link. The chain partition `rxss_chain` is
hardened once and placed eight times in the top `rxss_top`.

![rxss_top routed](doc/images/rxss_top.png)

The picture shows the routed top of run 45
(`runs/045-rewired-nets-and-kept-wires.rst`), the current RTL's top after three
rounds of its routed ECO at commit `afe5ee5`, as `make pictures` draws it
(`scripts/layout_picture.py`). The eight partitions and the eight banks are
outlined with their instance names and orientations, the top's own cells in
the spine are coloured by module, the placement blockages are hatched, the
PLL keep-out at the northeast corner is marked, and the pins are labelled on
their edges. Routing on M3 to M7 is drawn faintly, and the M8 and M9 supply
mesh is left out. The routed partition is in
`doc/images/rxss_chain_routed.png`.

**The current commit is not signed off: no layout made from it has passed `make signoff`.** Six
RTL faults that lose records or a command in cases that the specification
allows are fixed (DR-17 to DR-22 in the design review). Run 42 laid out both
levels of the current RTL from an empty build folder with the Makefile's
targets alone, at commit `10df26c`: `signoff run` gives SIGNOFF PASS at both
levels (partition 28 passed, top 30 passed, `levels` and `record` among
them). Every own check passes but one: the project's flat timing of both
levels misses func setup at SS by 27.5 ps from `scan_in[7]` to the first
scan flop of `u_chain_7`, and by 1.6 ps into `u_chain_3`, which the top's
own timing through the partition view read as met. `make signoff`
therefore fails. Since run 42 the partition's views carry the constraints'
derates in their input checks, the top's routed ECO drives the scan links
with BUFx12f (SLVT) and buffers every partition scan input at its pin, and
no run of a scan chain ends on a synchronizer's first stage (`9c98697`).
Runs 43 and 44 give the same partition, which passes `signoff run`; their
tops did not finish (`runs/043-derated-views.rst`,
`runs/044-first-stage-and-swaps.rst`). Since `afe5ee5` the
top's routed ECO reads the nets that its pin buffers rewire on estimates,
guides long nets of a round onto M6 and M7, writes its threshold swaps
without losing wires, and keeps the round with the fewest misses. Run 45
(`runs/045-rewired-nets-and-kept-wires.rst`) laid out the top at `afe5ee5` on
run 44's partition: `signoff run` of the top passes 28 checks
(`crossings` among them) and fails `slack` and `record`: func setup at SS
misses by 29.3 ps on one endpoint, the scan link from `scan_in[7]` into
`u_chain_7`, and the recorded top slack follows from it; both stand in
`signoff/pending`; flat timing misses the same link by 39.3 ps and the link
from `scan_in[3]` into `u_chain_3` by 6.7 ps. `make signoff` therefore
fails; flat shift hold at FF also misses by 1.8 ps into `u_chain_0`.
The last layouts with every own check
passing are those of run 38 (`runs/038-release-1.1.rst`), made from commit
`89a0008` before these fixes, and all six faults are open in them. Release
1.1 was never released. The integration notes tell you how to place the
block in a chip.

## Targets and results

Every figure comes from run 42 (`runs/042-both-levels-from-empty.rst`):
the layouts of both levels at commit `10df26c`, their `signoff run`
(`make signoff-chain`, `make signoff-top`; SIGNOFF PASS at both levels) and
the own checks on the same databases, except where a row names run 45
(`runs/045-rewired-nets-and-kept-wires.rst`), the top of the current commit
on the same partition. Run 42's top was built and signed off on partition
views whose input checks lacked the derates. Runs 43, 44 and 45 give the
same partition figures. The bench, coverage and mutant
figures are those of the same runs. The banks have a typical-only view, so
every figure through them is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz | partition +67.0 ps; top -29.3 ps in run 45 (miss, one endpoint: `scan_in[7]` into `u_chain_7`; run 42: +7.8 ps); flat -39.3 ps in run 45 (miss, same link) | `make signoff-chain`, `make signoff-top`; `make check-flat` |
| hold at SS and FF, both modes | met | partition +8.4 ps; top +9.7 ps in run 45 (run 42: +9.9 ps) | `make signoff-chain`, `make signoff-top` |
| beam report latency | 2,200 cycles | 47 cycles | bench `workload` in `make signoff` |
| sustained lane rate | 14.08 Gsample/s | 14.08 | bench `workload` in `make signoff` |
| deskew tolerance | 32 samples at depth 16 | 39 samples; aligned at exactly 16 entries (`skew`, `workload`) and at 17 entries (`beyond`, 9 seeds) | bench in `make signoff`; the 16 and 17 entry runs are the bench's at `622dbcb` |
| Gray bus delay, spread | 800 ps, 200 ps | all 16 buses: write 107.6 ps, 8.1 ps; read 116.7 ps, 18.9 ps (flat) | `make check-gray`, the Gray bus report |
| core_clk insertion, skew over both levels | 600 ps, 100 ps | 509.1 to 581.7 ps, 72.6 ps in run 45 (run 42: 502.3 to 582.5 ps, 80.2 ps) | `make check-flat-clocks` |
| core_clk inside the partition | 250 ps | 196.4 to 239.4 ps, skew 43.1 ps, on the sign-off parasitics | `make check-clock-tree` |
| lane_rclk insertion, skew | 350 ps, 80 ps | 131.5 to 146.9 ps, at most 15.0 ps | `make check-flat-clocks` |
| core_clk port skew at the top's port registers | 50 ps | 27.0 ps at SS | `make signoff-top` |
| starting utilization, partition | 58% | 57.7% of the placed netlist | `make check-floorplan` |
| outline | 10,400 um2 partition, 139,500 um2 top | 10,361 um2 (102.06 x 101.52 um); 139,128 um2 (518.4 x 268.38 um) | `make signoff`, goals |
| top channels | 12 um | 9.83 to 10.26 um | `make check-channels` |
| SLVT share | 32% | 11.5% over the whole design, 20.8% of the top's own cells | `make check-slvt` |
| static IR drop | 3% per rail over both levels (0.5% partition, 2.5% top) | partition 0.38%; top 1.92% and 1.86% (estimate) | `make signoff-chain`; `make signoff-top` |
| slew at SS | 320 ps | no pin over at either level, nor at the partition pins in flat timing | `make signoff-chain`, `make signoff-top`, `make check-flat` |
| flat timing, SS and FF, both modes | met | run 45: func setup -39.3 ps at SS (miss, `scan_in[7]` into `u_chain_7`; -6.7 ps into `u_chain_3`) and +157.4 ps at FF, hold +30.6 ps at SS and +8.4 ps at FF; shift hold +18.0 ps at SS and -1.8 ps at FF (miss, `scan_in[0]` into `u_chain_0`, 2 endpoints) | `make check-flat` |
| power, workload at TT | | partition 27.51 mW; top 290.6 mW (estimate), of which 274.7 mW in the partitions and banks | `make signoff-chain`; `make signoff-top` |
| partition cells | about 26,000 | 32,589 synthesized, 36,535 in the routed layout | `make signoff-chain` |
| top cells of its own | about 16,000 | 42,807 synthesized, 48,846 in the routed layout; 291,531 over both levels | `make signoff-top` |
| bench coverage | 90% lines and branches | partition 100% and 98.2%; top 99.8% and 99.2% | `make signoff-chain`, `make signoff-top` |
| mutants caught | 26 of 30, 14 of 20 | partition 29 of 30, 18 of 20; top 28 of 30, 20 of 20; four survivors proved unreachable in `tests/formal`, one open (partition 27) | `make signoff-chain`, `make signoff-top` |


## RTL freeze

The RTL was frozen at commit `aa377a4`. The design changed three times after
the freeze, each time for a reason that a sign-off report gave (the table of
runs gives the runs on each):

| commit | change | reason |
|---|---|---|
| `7f1abb1` | The bank read data is registered ahead of the energy add (RTL). The record path takes seven cycles, the budget's limit, and the report latency goes from 46 to 47 cycles. | Sign-off estimated a setup miss of 99.3 ps at SS on the bank read path (the design review, DR-15). |
| `ebbd6fc` | Both stages of the reset synchronizer clear on reset and are read through inverters (synthesis wrapper of `reset_sync`). | The layout-to-RTL comparison read a set where the RTL has a reset. |
| `aea831b` | Both stages of `sync_cell` are read through inverters (synthesis wrapper). | The second stage held the inverse of the RTL's `stage2`. |

The last two change only the cells that the wrappers map to, not the RTL.
After release 1.1's sign-off six RTL faults were fixed, each shown by a
generated case that fails on the RTL before its fix (`bfd7e42`, and
`ceb0418` for DR-22) and passes after it (the design review gives the
cases):

| commit | change | fault |
|---|---|---|
| `22f5df8` | The deskew buffer holds `DESKEW_DEPTH` + 18 entries (34) instead of + 16 (partition). | DR-21 |
| `bcbbfe6` | `sweep_control` holds a chain's credit count clear for two cycles after a start, and drops a chain whose flush reaches the top in the window's closing cycle. | DR-17, DR-18 |
| `d5dfddb` | The marker window closes on the count of any chain that shows its marker, not on one reference chain's. | DR-19 |
| `c96b104` | The core marks its answer aborted while in reset, and the cfg side sends a command again when it reads its answer with the core in reset. | DR-20 |
| `e7765ef` | The cfg side inverts its request toggle again as soon as it reads a voided answer, so the command waits for the core in the toggle and a cfg reset after the core reset does not lose it (top). | DR-22 |
Coverage is checked in CI (`make ci`). An RTL change needs a reason from a
report, a review or a failing test, written in its commit.

## Using the repository

You need the installed sign-off command `signoff` (the project's sign-off:
only its SIGNOFF PASS counts), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, SymbiYosys, Verilator, Icarus Verilog,
KLayout's Python module and Python 3 with NumPy. `.ci/run` installs the
Debian packages that the project uses on top of those tools.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, lock, design, bench, coverage and mutants at both levels, the four-state reset check, the partition flow through placement with its floorplan check, the top's synthesis, and `signoff run --early` on both levels |
| `make place-chain`, `make place-top` | the flow of a level through global and detailed placement |
| `make route-chain` | the partition's clock tree, routing, the routed ECO (`make eco-chain`: repair in func and shift on its own extraction, then the whole partition routed again) and GDS |
| `make views-chain` | the partition's LEF and Liberty views, one corner a session, with the constraints' derates in the setup and hold checks at the input pins, and the count and mean clock arrival of its core_clk registers for the top's ECO |
| `make gds-top` | the top, built on the partition's views, through routing, the routed ECO (`make eco-top`: the partition clock pins balanced by tap threshold flavour toward the routed registers' mean clock, a buffer beside every partition scan input and beside every other partition input pin with a slow edge, scan link nets over 200 um split and every scan link buffer made a BUFx12f (SLVT), one delay buffer on the clock pin of a partition whose scan input misses, then repair in func and shift on its own extraction with the scan links held, far pins over the slew limit split off, and every signal net routed again along the guides of the incremental global route, with the scan links guided onto M6 and M7, up to four rounds while misses remain, each round taken again only when its inputs change) and the merged GDS |
| `make signoff` | the partition's views, `signoff run` on both levels, and the own checks; it fails if any of them fails |
| `make own-checks` | the project's own checks, four at a time: the four-state reset simulation on the RTL and the netlists, floorplan and starting utilization, the 16 Gray buses from the flat design, clock trees, SLVT share, scan shift through every chain of both levels, channels, and flat timing with slews and both levels' clock trees from the sign-off runs (in OpenSTA). The SDCs set no clock-path transition limit, so no clock-pin slew check is made |
| `make handoff` | the hand-off views of both levels into `build/handoff/` with a manifest: GDS, LEF, netlists, sign-off SPEF, Liberty at SS and FF with a 320 ps slew limit on every input and a 5 fF load limit on every output, the sign-off constraints, and stand-alone constraints for each mode and corner with their port references as numbers. Each view is read back in OpenROAD, OpenSTA and KLayout, and each stand-alone constraint file is timed against the original |
| `make pictures` | the layout pictures in `doc/images/` from both levels' final databases and GDS |
| `make formal` | the formal proofs in `tests/formal/` (the command crossing, the mutants that no legal input reaches, and the scan flop in shift that the shift constraints' crossing cuts rest on); `make formal-deskew-skip` and `make formal-credit-reset` simulate the cases of partition mutants 27 and 97 |
| `python3 model/make_cases.py` | regenerates every case in `tests/cases/` |
| `python3 model/test_model.py` | the reference model's self-test |

Make `build/` a link to a folder outside the checkout if you want the
results kept. A stage is redone when the content of its inputs changes.
Regenerate the cases only while no bench, gatesim or mutant run is reading
them: a run that reads both the old and the new files fails.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` holds the SRAM's simulation model |
| `tb/` | the top-level testbench, which reads the cases |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated test cases; `tests/formal/` the formal proofs; `tests/*.sv` benches of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the Tcl of each level, and the hand-off views |
| `scripts/` | the own checks, the CI steps, the bump table and the layout pictures |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, verification plan, design review, integration notes, release notes, Gray bus report, layout pictures |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

`signoff/pending` holds the top's setup and record misses and the flat timing misses. Open at this commit:

- Top func setup at SS: -29.3 ps on one endpoint, the scan link from
  `scan_in[7]` into the first scan flop of `u_chain_7` (`make signoff-top`
  in run 45, `signoff/pending`). Every other check of the top's
  `signoff run` passes, hold in both modes and every slew limit among
  them. The port delay of 450 ps counts from a top register whose late
  clock edge comes at about 573 ps at SS; the link crosses the die from
  the west port in about 235 ps at best, through five BUFx12f (SLVT) on M6
  and M7; the partition view asks 39.2 ps of setup at `scan_in[0]`, behind
  which the partition has an HB4xp67 and three BUFx2 hold buffers (206 ps);
  and the ECO's one delay buffer on `u_chain_7`'s clock pin is all that the
  paths that `u_chain_7` launches allow. Each ECO round routes every signal
  net again, and the three rounds of run 45 left -28.7 to -32.0 ps there.
  Candidate mend, not tried: fewer hold buffers behind the partition's
  `scan_in[0]`, which its own sign-off constraints do not ask for in full
  (read on run 43's routed partition: func hold slack +114.0 ps at SS and
  +53.0 ps at FF through them, and the shift constraints time no path from
  that port), with the top padding the short links from the west ports
  instead; both levels would be laid out again.
- Flat func timing at SS misses the same link by 39.3 ps and the link from
  `scan_in[3]` into `u_chain_3` by 6.7 ps, and flat shift hold at FF misses
  by 1.8 ps from `scan_in[0]` into `u_chain_0` on 2 endpoints (`make
  check-flat` on run 45's top; `signoff/pending`). Flat timing counts the port delays from the late arrival of the
  register nearest the mean over both levels, which the top's ECO covers
  with a margin of 25 ps on `scan_in`.
- `runs/signoff.csv` keeps run 42's top figures, since no top of the
  current commit passes `signoff run`; the top's `record` check fails on its
  setup slack (-0.029254 ns against +0.006425 ns) and stands in
  `signoff/pending`.
- A whole `make signoff` in one command from an empty build folder has not
  been run; run 42 ran its stages as separate targets in the same order.
  On the machines of runs 42 and 43 the partition's flow took 83 to 88
  minutes, the top's flow to its detailed route 40 to 50 minutes, each ECO
  round 23 to 35 minutes and each level's `signoff run` 20 to 50 minutes. On
  the machine of runs 44 and 45 the partition's flow took 172 minutes (its
  ECO 72), the top's flow to its detailed route 91 minutes, each of the
  top's ECO rounds 42 to 49 minutes on 14 threads, and the top's `signoff
  run` about 80 minutes, 76 of them in `drc`.
- Release 1.1 was not released (see above), and no release has been made
  of the current RTL.
- Partition mutant 27 survives the bench: a write into a full deskew buffer
  counted as an overflow in the cycle of a skip. `make
  formal-deskew-induction` proves by k-induction that legal inputs never
  reach that cycle (22 minutes with yices), on a model with one clock whose
  chains 1 to 7 are free inputs (`tests/formal/README.md`). The proof is not
  in `make formal` or CI.
- Two behaviours that the induction had to allow, neither shown reachable
  or unreachable: a skip during a lane reset is overridden by the reset, and
  if the reset ends inside the guard after the skip, the top's credit count
  can stay up to three entries below the buffer, where the specification
  (Credits) has them equal; a deskew overflow in the cycle before a start
  leaves the chain aligned on an empty buffer, so it is dropped at the next
  advance without a flush.
- Partition mutant 6 (`aln_flush` one cycle late and held through the lane
  reset) is caught only by the partition's flush bench
  (`tests/chain_flush_tb.sv`), which does not count at a release. With the
  fix of DR-18 its one effect at the top's ports is a lockstep advance one
  cycle late after the flush. A scratch testbench that ran the RTL and the
  mutant side by side on the 12 bench runs and 48 further cases of lane
  resets near the window's close, a start and back-to-back fields found
  result words, records and cfg reads equal in every run, and 26 cycles of
  differing `advance_now`.
- The bench runs take 75 to 96 s together (75 s in a run of `.ci/run` at
  `b1e7e54`), over the 40 s that sign-off advises, so gate-level and mutant
  runs take longer.
- The command crossing's abort bit is exercised by no proof claim: under the
  60 ns minimum core reset, the cfg side's view of the reset voids every
  answer that the abort bit voids (`tests/formal/README.md`).
- DR-16, for the views that the top's flow reads: the partition's Liberty
  views give scalar checks at the input pins, written without an input slew,
  and no slew or load limit. The top's routed ECO buffers slow partition
  inputs at their pins, and flat timing checks the result, but the top's
  earlier stages do not see those edges. The hand-off Liberty of both levels
  does state the limits (320 ps on every input, 5 fF on every output). In
  run 38's top, 170 of the 742 partition output nets load the partition
  above 5 fF (largest 25.4 fF, `u_chain_7/rec_data[46]`).
- The top's own cell count is three times the plan, mainly in the ranker,
  the bank pipelines and the crossbar (the record of run 2).

The scripts and patches in `eco/` made the functional ECO of DR-17 and DR-18
on release 1.1's routed databases. The new layout does not need them, and
neither `make signoff` nor CI reads them. They apply at commit `bfd7e42`.
