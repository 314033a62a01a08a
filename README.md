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

The picture shows the routed top on M2 to M9 (`scripts/layout_picture.py`):
the eight partitions in two rows, the spine between them with the banks and
the top's logic, the M8 and M9 supply mesh, and the PLL keep-out at the
northeast corner. The routed partition is in
`doc/images/rxss_chain_routed.png`.

**Both levels give SIGNOFF PASS; the design is not signed off, because flat
timing is open.** Run 36 (`runs/036-closure-rebuild.rst`) rebuilt both
levels at commit `89a7f78` in this repository's build folder:
`signoff run --record` gives SIGNOFF PASS for `rxss_chain` (27 checks) and
for `rxss_top` (29 checks), and `runs/signoff.csv` holds their figures.
These runs were started by hand with the command that `make signoff` runs
plus `--record`; a clean `make signoff` has not been run on this commit. Of
the own checks, reset (RTL and netlists of both levels), scan shift through
every chain, floorplan, the Gray buses, core_clk and lane_rclk over both
levels, SLVT share and channels pass. Flat timing fails: func setup
-16.5 ps at SS from `scan_in[6]`, and shift hold at FF on 17 endpoints, worst
-28.2 ps from `scan_in[0]`; the top's own sign-off passes these scan input
paths on the partition's views (`signoff/pending`). Release 1.0 (`runs/035-release.rst`,
`doc/release.rst`) is the earlier build from a clean clone at `c02df59`,
with SIGNOFF FAIL at both levels.

## Targets and results

Figures come from run 36 at commit `89a7f78` (`runs/036-closure-rebuild.rst`)
unless the source says otherwise. The banks have a typical-only view, so
every figure through them is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz | partition +34.4 ps; top +4.1 ps | `signoff run`, run 36 |
| hold at SS and FF, both modes | met | partition +8.0 ps; top +10.7 ps | `signoff run`, run 36 |
| beam report latency | 2,200 cycles | 47 cycles | bench `workload` |
| sustained lane rate | 14.08 Gsample/s | 14.08 | bench `workload` |
| deskew tolerance | 32 samples at depth 16 | 39 samples; aligned at exactly 16 entries (`skew`, `workload`) and at 17 entries (`beyond`, 9 seeds) | bench at `622dbcb`, specification |
| Gray bus delay, spread | 800 ps, 200 ps | all 16 buses: write 113.1 ps, 11.9 ps; read 120.5 ps, 21.3 ps (flat) | `make check-gray`, `doc/gray_buses.rst` |
| core_clk insertion, skew over both levels | 600 ps, 100 ps | 478.8 to 551.4 ps, 72.6 ps | `make check-flat-clocks`, run 36 |
| core_clk inside the partition | 250 ps | 157.6 to 215.9 ps, skew 58.3 ps (placement estimate) | `make check-clock-tree`, run 36 |
| lane_rclk insertion, skew | 350 ps, 80 ps | 127.8 to 144.7 ps, at most 16.7 ps | `make check-flat-clocks`, run 36 |
| core_clk port skew at the top's port registers | 50 ps | 7.9 ps at SS | `signoff run`, run 36 |
| starting utilization, partition | 58% | 57.4% of the placed netlist | `make check-floorplan`, run 36 |
| outline | 10,400 um2 partition, 139,500 um2 top | 10,361 um2 (102.06 x 101.52 um); 139,128 um2 (518.4 x 268.38 um) | `signoff run` goals |
| top channels | 12 um | 9.83 to 10.26 um | `make check-channels`, run 36 |
| SLVT share | 32% | 12.0% over the whole design, 21.0% of the top's own cells | `make check-slvt`, run 36 |
| static IR drop | 3% per rail over both levels (0.5% partition, 2.5% top) | partition 0.38%; top 1.92% VDD, 1.86% VSS | `signoff run`, run 36 |
| slew at SS | 320 ps | no pin over at either level | `signoff run`, run 36 |
| flat timing, SS and FF, both modes | met | func SS setup -16.5 ps (`scan_in[6]`), shift FF hold -28.2 ps (`scan_in[0]`); func FF and shift SS met | `make check-flat`, run 36 |
| power, workload at TT | | partition 27.43 mW; top 290.0 mW, of which the banks 274.0 mW (estimate) | `signoff run`, run 36 |
| partition cells | about 26,000 | 32,563 synthesized, 36,545 placed | run 36 |
| top cells of its own | about 16,000 | 42,890 synthesized, 48,072 placed | run 36 |
| bench coverage | 90% lines and branches | partition 100% and 98.2%; top 100% and 99.5% | `signoff run`, run 36 |
| mutants caught | 26 of 30, 14 of 20 | partition 28 of 30, 18 of 20; top 28 of 30, 20 of 20; four survivors proved unreachable in `tests/formal`, two open | `signoff run`, run 36 |

## RTL freeze

The RTL was frozen at commit `aa377a4`. It was changed once after the
freeze, at commit `7f1abb1`: the bank read data is registered ahead of the
energy add, because sign-off estimated a setup miss of 99.3 ps at SS on
that path (DR-15 in the design review, runs/032). The record path takes
seven cycles, the budget's limit, and the bench's report latency went from
46 to 47 cycles. Coverage is checked in CI (`make ci`). An RTL change needs a
reason from a report, a review or a failing test, written in its commit.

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
| `make views-chain` | the partition's LEF and Liberty views, one corner a session |
| `make gds-top` | the top, built on the partition's views, through routing, the routed ECO (`make eco-top`: the partition clock pins balanced by tap threshold flavour, then repair in func and shift on its own extraction and an incremental route, up to three rounds while misses remain) and the merged GDS |
| `make signoff` | the partition's views, `signoff run` on both levels, and the own checks; it fails if any of them fails |
| `make own-checks` | the project's own checks: the four-state reset simulation on the RTL and the netlists, floorplan and starting utilization, the 16 Gray buses from the flat design, clock trees, SLVT share, scan shift through every chain of both levels, channels, and flat timing with both levels' clock trees from the sign-off runs (in OpenSTA). The SDCs set no clock-path transition limit, so no clock-pin slew check is made |
| `make handoff` | the hand-off views of both levels into `build/handoff/` with a manifest, each read back in OpenROAD, OpenSTA and KLayout |
| `make formal` | the formal proofs in `tests/formal/` (the command crossing, the mutants that no legal input reaches, and the scan flop in shift that the shift constraints' crossing cuts rest on) |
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
| `doc/` | specification, interface, verification plan, design review, integration notes, Gray bus report |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Every miss stands in `signoff/pending` with its figure and cause. In short:

- Flat timing on the scan inputs: func setup -16.5 ps at SS from `scan_in[6]`
  and -4.2 ps from `scan_in[7]`; shift hold at FF on 17 endpoints, -28.2 ps
  from `scan_in[0]` into `u_chain_0`, -24.0 to -21.5 ps at the first scan
  flops of three of the top's chains, and down to -12.6 ps at 12 D pins in
  `u_link`. The top's own sign-off passes all of them. The port delays
  count from the register nearest the mean clock arrival, which moves once
  the partitions' registers are counted, and the top drives the partition's
  `scan_in` pin through a BUFx2 whose slow edge the view reads better than
  flat timing. The routed ECO's 15 ps setup margin on `scan_in` was short;
  a transition limit at those pins and larger margins are the next step.
- A clean `make signoff` on this commit has not been run; the figures come
  from the hand-started `signoff run --record` of each level on the same
  build.
- Mutants: partition survivors 6 and 27 have no test or decided proof
  (`doc/verification.rst`).
- The top's own cell count is three times the plan, mainly in the ranker,
  the bank pipelines and the crossbar (`runs/002-top-synthesis.rst`).
