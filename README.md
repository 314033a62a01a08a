# RXSS receive sector-sweep engine

RXSS is the receive sector-sweep engine of a 60 GHz mesh node in ASAP7. It
takes eight recovered 440 MHz lanes of samples into one 1.0 GHz core clock,
aligns the eight receive chains on the training-field start marker,
correlates each chain against the complementary Golay pair Ga128 and Gb128,
accumulates one energy record per chain, transmit sector and receive weight
vector in eight 256 x 64 metric banks, and reports up to eight disjoint
beams on a 32-bit valid/ready link. The chain partition `rxss_chain` is
hardened once and placed eight times in the top `rxss_top`.

![rxss_top floorplan](doc/images/rxss_top.png)

The picture shows the placed top: the eight partitions in two rows, the
eight banks in the spine, and the PLL keep-out at the northeast corner.

**Status: not signed off.** The RTL, testbench, reference model, constraints
and the flow through placement are complete at both levels. The partition's
clock tree is built and it routes globally without overflow. The top's clock
trunk was tried through global route on an altered abstract of the
partition. The routed GDS of both levels and the full sign-off runs are open
(see Open items).

## Targets and results

Figures come from the runs of commit `aa377a4` and later, recorded in
`runs/`. Placement figures have ideal clocks and estimated wires, so they are
estimates, and the banks have a typical-only view.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz | +122.8 ps partition, +68.9 ps top (placed, ideal clocks) | runs 3 and 4 |
| hold at SS and FF, both modes | met | partition after the tree: func +11.0 ps SS, +7.4 ps FF; shift +3.1 ps SS, -12.2 ps FF (placement parasitics) | run 10 |
| beam report latency | 2,200 cycles | 46 cycles | bench `workload` |
| sustained lane rate | 14.08 Gsample/s | 14.08 | bench `workload` |
| deskew tolerance | 32 samples at depth 16 | 39 samples | bench `tolerance` |
| Gray bus delay, spread | 800 ps, 200 ps | 111.4 ps, 15.7 ps (placed partition, estimate) | `runs/006-gray-buses.rst` |
| core_clk insertion, skew | 600 ps, 100 ps (250 ps in a partition) | partition 213 to 257 ps, 44 ps skew (estimate at CTS); top to partition pin 312 ps (altered abstract) | runs 10 and 30 |
| lane_rclk insertion, skew | 350 ps, 80 ps | 136 to 152 ps, 16 ps (estimate at CTS) | run 10 |
| starting utilization, partition | 58% | 58% of the synthesized area (67.5% after the scan swap) | run 3 |
| top channels | 12 um | 9.9 to 10.3 um | `make check-channels` |
| SLVT share | 32% | 12.4% over the whole design (placed) | `make check-slvt` |
| static IR drop | 3% per rail | open: no routed grid yet | |
| partition cells | about 26,000 | 32,541 | run 1 |
| top cells of its own | about 16,000 | 41,617 | run 2 |
| bench coverage | 90% lines and branches | 98.8% and 98.6% | `signoff run --only coverage` |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `signoff run --only mutants` |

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
| `make own-checks` | the project's own checks: reset, Gray buses, clock trees, SLVT share, scan shift, channels, and flat timing with both levels' clock trees from the sign-off runs (`make check-flat`, in OpenSTA) |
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

- Detailed routing and GDS of the partition (its router reached 2
  violations after 70 minutes and was stopped before it finished; `make
  route-chain` runs it again from the global-route database), its final
  views, and the top rebuilt on them through GDS; a full sign-off run at both
  levels.
- Partition core insertion reads 257 ps at CTS against its 250 ps share, and
  the top's port-to-partition-pin delay 312 ps against its 300 ps share.
- Shift-mode hold at FF misses by 12.2 ps on the first stages of the
  synchronizers, which the flow's functional constraints do not check.
- IR drop, DRC and LVS.
- Scan shift simulation through the stitched top (the partition's four chains
  pass `make check-scan` on the placed netlist).
- Two mutants survive and are taken as unreachable: the bank's saturation
  constant (16 full-scale records sum to 2^31, below the limit) and the bank
  address select during a write (the write address equals the read address).
- The top's own cell count is 2.6 times the plan, mainly in the ranker, the
  bank pipelines and the crossbar (`runs/002-top-synthesis.rst`).
