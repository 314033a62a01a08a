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

**Release 1.0, not signed off.** Release 1.0 is the design as built by
`make signoff` from commit `c02df59` in a clean clone (`runs/035-release.rst`,
`doc/release.rst`). Neither level gives SIGNOFF PASS. The partition
`rxss_chain`, rebuilt on the corrected reset synchronizer, fails only on
36 slews over the 320 ps limit (worst 335.3 ps) in its `--release` run. The
top `rxss_top` passes drc, lvs, routing, slack in both modes at every
corner, IR drop, equivalence, gate-level simulation, the bench, mutants,
power and the outline goals, and fails on one slew (330.1 ps), on the
partition's verdict, and on two open items: core_clk port skew 52.8 ps
against 50 ps at SS, and the rtl check, which still reads 164 register next
states behind the status synchronizers as different from the RTL. Its
`--release` run fails on the same items and on one figure of the record
(`timed_endpoints`), with the open ones counted as failures. Of the own checks, the reset checks on the RTL and the netlists of both levels, scan shift through every chain, the Gray buses, SLVT share, channels and lane clocks pass; flat timing (func setup -7.2 ps at SS on a scan input, shift hold -21.9 ps) and core_clk skew over both levels (111.6 ps) fail, and the floorplan check failed on a fault of its own trace, fixed at `7576f5c`.
Every miss stands in `signoff/pending`.

## Targets and results

Figures come from the release run at commit `c02df59` (`runs/035-release.rst`)
unless the source says otherwise. The banks have a typical-only view, so
every figure through them is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz | partition +33.0 ps; top +2.7 ps | `signoff run`, release |
| hold at SS and FF, both modes | met | partition +4.2 ps; top +10.4 ps | `signoff run --release` (partition), `signoff run` (top) |
| beam report latency | 2,200 cycles | 47 cycles | bench `workload` |
| sustained lane rate | 14.08 Gsample/s | 14.08 | bench `workload` |
| deskew tolerance | 32 samples at depth 16 | 39 samples; aligned at exactly 16 entries (`skew`, `workload`) and at 17 entries (`beyond`, 9 seeds) | bench at `622dbcb`, specification |
| Gray bus delay, spread | 800 ps, 200 ps | all 16 buses: write 146.3 ps, 17.8 ps; read 121.6 ps, 20.9 ps (flat) | `make check-gray`, `doc/gray_buses.rst` |
| core_clk insertion, skew over both levels | 600 ps, 100 ps | 460.6 to 572.2 ps, 111.6 ps (insertion met, skew missed; the ranker's leaves end last) | `make check-flat-clocks`, release |
| core_clk inside the partition | 250 ps | 157.1 to 198.9 ps, skew 41.8 ps | `make check-clock-tree`, release |
| lane_rclk insertion, skew | 350 ps, 80 ps | 129.5 to 145.4 ps, 15.9 ps | `make check-flat-clocks`, release |
| core_clk port skew at the top's port registers | 50 ps | 52.8 ps at SS on `u_ranker/list_beam[403]`; TT and FF met | `signoff run`, release |
| starting utilization, partition | 58% | 57.4% of the placed netlist | `make check-floorplan`, release |
| outline | 10,400 um2 partition, 139,500 um2 top | 10,361 um2 (102.06 x 101.52 um); 139,128 um2 (518.4 x 268.38 um) | `signoff run` goals |
| top channels | 12 um | 9.83 to 10.26 um | `make check-channels`, release |
| SLVT share | 32% | 12.0% over the whole design, 20.9% of the top's own cells | `make check-slvt`, release |
| static IR drop | 3% per rail over both levels (0.5% partition, 2.5% top) | partition 0.33% VDD, 0.33% VSS; top 1.91% VDD, 1.85% VSS | `signoff run`, release |
| slew at SS | 320 ps | partition 36 pins over (worst 335.3 ps); top 1 pin (330.1 ps) | `signoff run`, release |
| power, workload at TT | | partition 27.32 mW; top 289.1 mW, of which the banks 273.1 mW (estimate) | `signoff run`, release |
| partition cells | about 26,000 | 32,545 synthesized, 36,258 placed | release |
| top cells of its own | about 16,000 | 42,816 synthesized, 48,265 placed | release |
| bench coverage | 90% lines and branches | partition 100% and 98.2%; top 100% and 99.5% | `signoff run`, release |
| mutants caught | 26 of 30, 14 of 20 | partition 28 of 30, 18 of 20; top 28 of 30, 20 of 20; four survivors proved unreachable in `tests/formal`, two open | `signoff run`, release |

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
| `make route-chain` | the partition's clock tree, routing, ECO and GDS |
| `make views-chain` | the partition's LEF and Liberty views, one corner a session |
| `make gds-top` | the top, built on the partition's views, through routing, the routed ECO (`make eco-top`, two rounds of repair in func and shift on its own extraction) and the merged GDS |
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

Every miss of the release run stands in `signoff/pending` with its figure
and cause, and `doc/release.rst` lists them. In short:

- Partition slews: 36 pins over 320 ps at SS (worst 335.3 ps in
  `u_deskew`). The partition's repair at global route has no margin and it
  has no routed repair; the top's margins and routed ECO are the fix, which
  needs a partition rebuild and then the top's.
- Top slew: one pin at 330.1 ps; the routed ECO's own extraction reads it
  under its 15% margin.
- core_clk port skew 52.8 ps at SS on one ranker register, whose leaves end
  about 50 ps after the mean of the top's registers once routed.
- The rtl check: resets and outputs now pass; 164 register next states
  behind the status synchronizers' second stages and 23 partition inputs
  still differ. The synchronizer's second stage takes the first stage's QN,
  as the reset synchronizer did before it was fixed; that fix needs both
  levels rebuilt.
- core_clk over both levels: 460.6 to 572.2 ps, skew 111.6 ps against 100 ps.
- Flat timing: func setup -7.2 ps at SS from `scan_in[7]` into the first scan flop of
  `u_chain_7` on the scan inputs' 450 ps func budget, and shift hold -21.9 ps
  at SS (22 endpoints) and -8.7 ps at FF (4).
- Mutants: partition survivors 6 and 27 have no test or decided proof
  (`doc/verification.rst`).
- The top's own cell count is three times the plan, mainly in the ranker,
  the bank pipelines and the crossbar (`runs/002-top-synthesis.rst`).
