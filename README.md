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

**Status: not signed off.** The partition `rxss_chain` gives SIGNOFF PASS
(27 checks, `runs/013-partition-rebuild.rst`, recorded in
`runs/signoff.csv`). The top `rxss_top` was rebuilt on the new partition and
routed to GDS, and its sign-off run passes 21 checks (IR drop, equivalence,
gate-level simulation, bench, mutants, power, levels, the outline goals and
the constraint checks among them) but fails on routing, lvs and drc (59
detailed route violations and five VDD shorts along the south partitions'
spine edge, and M9 supply straps wider than the 2 um rule), electrical (68
slews), slack, clocks (one port register's skew) and rtl
(`runs/033-top-rebuild.rst`). The own checks fail on core_clk skew over
both levels, on flat timing in shift, and on the routed top's chain trace.
No clean `make signoff` from an empty build folder was run for these
figures, and no release was made. Each miss stands in `signoff/pending`.

## Targets and results

Layout and sign-off figures come from the partition routed at commit
`a18fd92` with the ECO of `a2cdad9`, and the top routed at `c05080d`, recorded
in `runs/` (runs 13 and 33). The banks have a typical-only view, so every figure through them
is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz | partition +30.7 ps; top -54.2 ps (ranker) | `signoff run`, runs 13 and 33 |
| hold at SS and FF, both modes | met | partition +0.58 ps; top func -0.2 ps at SS (one endpoint), shift -151.2 ps at SS | `signoff run`, runs 13 and 33 |
| beam report latency | 2,200 cycles | 47 cycles | bench `workload` |
| sustained lane rate | 14.08 Gsample/s | 14.08 | bench `workload` |
| deskew tolerance | 32 samples at depth 16 | 39 samples; aligned at exactly 16 entries (`skew`, `workload`) and at 17 entries (`beyond`, 9 seeds) | bench at `622dbcb`, specification |
| Gray bus delay, spread | 800 ps, 200 ps | all 16 buses: write 144.5 ps, 14.1 ps; read 122.0 ps, 22.7 ps (flat, runs 13 and 33) | `make check-gray`, `doc/gray_buses.rst` |
| core_clk insertion, skew over both levels | 600 ps, 100 ps | 471.3 to 628.2 ps, 156.9 ps (missed: the ranker's leaves are late; the eight partitions lie within 471.3 to 544.7 ps) | `make check-flat-clocks`, run 33 |
| core_clk inside the partition | 250 ps | 157.6 to 216.8 ps, skew 59.2 ps | `make check-clock-tree`, run 13 |
| lane_rclk insertion, skew | 350 ps, 80 ps | 129.9 to 146.8 ps, 16.8 ps | `make check-flat-clocks`, run 33 |
| starting utilization, partition | 58% | 57.4% of the placed netlist | `make check-floorplan`, run 13 |
| outline | 10,400 um2 partition, 139,500 um2 top | 10,361 um2 (102.06 x 101.52 um); 139,127 um2 (518.4 x 268.38 um) | `signoff run` goals |
| top channels | 12 um | 9.83 to 10.26 um | `make check-channels`, run 33 |
| SLVT share | 32% | 12.1% over the whole design, 20.8% of the top's own cells | `make check-slvt`, run 33 |
| static IR drop | 3% per rail over both levels (0.5% partition, 2.5% top) | partition 0.37% VDD, 0.40% VSS; top 1.67% VDD, 1.90% VSS | `signoff run`, runs 13 and 33 |
| partition cells | about 26,000 | 32,541 synthesized, 37,682 routed | runs 1 and 13 |
| top cells of its own | about 16,000 | 48,715 routed | run 33 |
| bench coverage | 90% lines and branches | passes | `signoff run`, runs 13 and 33 |
| mutants caught | 26 of 30, 14 of 20 | partition 28 of 30, 18 of 20; top 28 of 30, 20 of 20; four survivors proved unreachable in `tests/formal`, two open | `signoff run --only mutants` |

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
| `make gds-top` | the top, built on the partition's views, through routing and the merged GDS |
| `make signoff` | the partition's views, `signoff run` on both levels, and the own checks; it fails if any of them fails |
| `make own-checks` | the project's own checks: the four-state reset simulation on the RTL and the netlists, floorplan and starting utilization, the 16 Gray buses from the flat design, clock trees, SLVT share, scan shift through every chain of both levels, channels, and flat timing with both levels' clock trees from the sign-off runs (in OpenSTA). The SDCs set no clock-path transition limit, so no clock-pin slew check is made |
| `make handoff` | the hand-off views of both levels into `build/handoff/` with a manifest, each read back in OpenROAD, OpenSTA and KLayout |
| `make formal` | the formal proofs in `tests/formal/` (the command crossing, and the mutants that no legal input reaches) |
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

Every miss of the sign-off runs stands in `signoff/pending` with its figure
and cause. In short:

- Top routing, lvs and drc: 59 detailed-route violations and five VDD
  shorts on M5 within 0.2 um of the south partitions' spine edge, where the
  top grid has no halo (`runs/033-top-rebuild.rst`); a 1 um grid halo on
  the spine edges only is the next change. The M9 straps are 6.6 um wide
  against the 2 um maximum width (50 markers) and must be split.
- Top timing: setup -54.2 ps inside the ranker, shift hold -151.2 ps at SS
  between core status registers and the cfg synchronizers, cfg_rdata output
  hold in shift -13.2 ps, 68 slews over 320 ps and one capacitance over its
  limit, and core_clk port skew 59.1 ps on one ranker register.
- core_clk over both levels: skew 156.9 ps, from late leaves of the ranker.
- Flat timing in shift: hold -669.7 ps at SS on 680 endpoints; it times
  every clock gate now, which earlier runs of the check did not.
- The rtl check reads the top's two reset synchronizers as different from
  the RTL; the wrapper was proved equal to the RTL, the same cells pass in
  the partition, and the cause is not found.
- The floorplan check on the routed top cannot trace the core ends of
  chains 8 to 11, because its clock trace stops after 16 tree levels; the
  placed top passes.
- Mutants: partition survivors 6 and 27 have no test or decided proof
  (`doc/verification.rst`).
- The top's own cell count is three times the plan, mainly in the ranker,
  the bank pipelines and the crossbar (`runs/002-top-synthesis.rst`).
- The hand-off views (`make handoff`) and the integration notes
  (`doc/integration.rst`) were written on the previous layouts; the views
  are rebuilt by `make handoff` from the current databases, and the
  integration notes' top figures are those of run 32 where they say so.
