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

The picture shows the routed top without its supply grid: the eight
partitions in two rows, the spine between them with the banks and the top's
logic, and the PLL keep-out at the northeast corner. The routed partition
is in `doc/images/rxss_chain_routed.png`.

**Status: not signed off.** Both levels are routed to GDS and have had a
full `signoff run` in both modes (`runs/032-first-full-signoff.rst`). The
partition ends SIGNOFF OPEN: 24 checks pass, and IR drop and the electrical
check stand in `signoff/pending`. At the top 23 checks pass (drc, lvs,
equiv, gatesim, bench, coverage and mutants among them), and slack,
electrical, clocks, IR drop and rtl fail; they stand in `signoff/pending`,
and levels is open on the partition. The own checks fail on core_clk
insertion and skew over both levels and on flat timing (see Open items).
The RTL is frozen (see RTL freeze).

## Targets and results

Layout figures come from the runs of commit `0b9af07` (the partition's
layout was routed at `3491ce0` and is unchanged since), recorded in
`runs/`. The banks have a typical-only view, so every figure through them is
an estimate.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz | partition +49.5 ps; top -99.3 ps (bank read path, estimate) | `signoff run`, run 32 |
| hold at SS and FF, both modes | met | partition +0.68 ps; top -22.4 ps at FF in func, -0.84 ns in shift | `signoff run`, run 32 |
| beam report latency | 2,200 cycles | 46 cycles | bench `workload` |
| sustained lane rate | 14.08 Gsample/s | 14.08 | bench `workload` |
| deskew tolerance | 32 samples at depth 16 | 39 samples | bench `tolerance` |
| Gray bus delay, spread | 800 ps, 200 ps | write 132.1 ps, 10.7 ps; read 113.9 ps, 18.2 ps (routed partition) | `make check-gray`, run 32 |
| core_clk insertion, skew over both levels | 600 ps, 100 ps | 483.0 to 648.3 ps, 165.3 ps (missed) | `make check-flat-clocks`, run 32 |
| lane_rclk insertion, skew | 350 ps, 80 ps | 127.5 to 147.5 ps, 20.0 ps | `make check-flat-clocks`, run 32 |
| starting utilization, partition | 58% | 58% of the synthesized area (67.5% after the scan swap; 77.6% routed, without fill) | run 3, `make check-floorplan` |
| top channels | 12 um | 9.91 to 10.34 um | `make check-channels`, run 32 |
| SLVT share | 32% | 11.0% over the whole design, 9.5% partition, 21.5% top | `make check-slvt`, run 32 |
| static IR drop | 3% per rail over both levels (0.5% partition, 2.5% top) | partition 0.52% VDD, 0.55% VSS; top 2.92% VDD, 6.74% VSS (missed) | `signoff run`, run 32 |
| partition cells | about 26,000 | 32,541 synthesized, 41,961 routed | runs 1 and 12 |
| top cells of its own | about 16,000 | 41,617 synthesized | run 2 |
| bench coverage | 90% lines and branches | 98.8% and 98.6% | `signoff run --only coverage` |
| mutants caught | 26 of 30, 14 of 20 | top 28 of 30, 20 of 20; partition passes with 8 survivors | `signoff run`, run 32 |

## RTL freeze

The RTL is frozen at commit `aa377a4`, the last one that changed `rtl/`.
Coverage is checked in CI (`make ci`). From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## Using the repository

You need the installed sign-off command `signoff` (the project's sign-off:
only its SIGNOFF PASS counts), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog and Python 3
with NumPy. `.ci/run` installs the Debian packages that the project uses on
top of those tools.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, lock, design, bench, coverage and mutants at both levels, the four-state reset check, the partition flow through placement with its floorplan check, the top's synthesis, and `signoff run --early` on both levels |
| `make place-chain`, `make place-top` | the flow of a level through global and detailed placement |
| `make route-chain` | the partition's clock tree, routing, ECO and GDS |
| `make views-chain` | the partition's LEF and Liberty views, one corner a session |
| `make gds-top` | the top, built on the partition's views, through routing and the merged GDS |
| `make signoff` | the partition's views, `signoff run` on both levels, and the own checks; it fails if any of them fails |
| `make own-checks` | the project's own checks: the four-state reset simulation on the RTL and the netlists, floorplan and utilization, Gray buses, clock trees, SLVT share, scan shift through every chain of both levels, channels, and flat timing with both levels' clock trees from the sign-off runs (`make check-flat`, in OpenSTA). The SDCs set no clock-path transition limit, so no clock-pin slew check is made |
| `python3 model/make_cases.py` | regenerates every case in `tests/cases/` |
| `python3 model/test_model.py` | the reference model's self-test |

Make `build/` a link to a folder outside the checkout if you want the
results kept. A stage is redone when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` holds the SRAM's simulation model |
| `tb/` | the top-level testbench, which reads the cases |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated test cases; `tests/formal/` the crossing proof; `tests/*.sv` benches of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the Tcl of each level |
| `scripts/` | the own checks and the CI steps |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, verification plan, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Every miss of the sign-off runs stands in `signoff/pending` with its figure
and cause. In short:

- Partition: IR drop 0.52% and 0.55% against its 0.5% share; test_mode
  drives 49 select pins over one net (538 ps slew) and the scan outputs have
  no buffers. The ECO that buffers both stopped twice in detailed routing
  (`runs/012-partition-route.rst`).
- Top: the repair at global route is left out (`runs/031-top-global-route.rst`),
  which leaves 247 slew misses and hold misses at FF; 536 ports have no
  buffer; shift hold between the cfg and core trees misses by up to
  0.84 ns; IR drop 6.74% on VSS; the rtl check reads the top's two reset
  synchronizers as different from the RTL (equiv and gatesim pass).
- core_clk over both levels: 483 to 648 ps and 165 ps of skew, with the
  south partitions 80 ps late.
- Mutants: the partition run passes its bars with eight survivors, and the
  top run with survivors 7 and 30 (taken as unreachable in
  `runs/005-mutants.rst`); the eight have no better test yet.
- The top's own cell count is 2.6 times the plan, mainly in the ranker, the
  bank pipelines and the crossbar (`runs/002-top-synthesis.rst`).
