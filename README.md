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

**A clean `make signoff` gives SIGNOFF PASS at both levels, and every own
check passes.** Run 37 (`runs/037-flat-boundary.rst`) ran
`make signoff` in a clean clone with an empty build folder on the flow and
checks of commit `953c80b`: `rxss_chain` passes 27 checks and `rxss_top` 29,
and the own checks (reset on the RTL and the netlists, scan shift through
every chain, floorplan, the 16 Gray buses, core_clk and lane_rclk over both
levels, SLVT share, channels, and flat timing with slews at SS and FF in
both modes) pass. That is the project's definition of signed off. Two RTL
faults in corner cases that the testbench does not reach stay open (DR-17
and DR-18 in `doc/design_review.rst`, and the open items below).

## Targets and results

Figures come from run 37, the clean `make signoff` on the flow of commit
`953c80b` (`runs/037-flat-boundary.rst`), unless the source says otherwise.
The partition's routed database and views in run 37 are identical to run
36's. The banks have a typical-only view, so every figure through them is an
estimate.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz | partition +34.4 ps; top +9.9 ps | `make signoff`, run 37 |
| hold at SS and FF, both modes | met | partition +8.0 ps; top +10.7 ps | `make signoff`, run 37 |
| beam report latency | 2,200 cycles | 47 cycles | bench `workload` |
| sustained lane rate | 14.08 Gsample/s | 14.08 | bench `workload` |
| deskew tolerance | 32 samples at depth 16 | 39 samples; aligned at exactly 16 entries (`skew`, `workload`) and at 17 entries (`beyond`, 9 seeds) | bench at `622dbcb`, specification |
| Gray bus delay, spread | 800 ps, 200 ps | all 16 buses: write 113.1 ps, 11.9 ps; read 120.5 ps, 21.3 ps (flat) | `make check-gray`, run 37, `doc/gray_buses.rst` |
| core_clk insertion, skew over both levels | 600 ps, 100 ps | 483.1 to 557.6 ps, 74.5 ps | `make check-flat-clocks`, run 37 |
| core_clk inside the partition | 250 ps | 157.6 to 215.9 ps, skew 58.3 ps (placement estimate) | `make check-clock-tree`, run 37 |
| lane_rclk insertion, skew | 350 ps, 80 ps | 127.8 to 144.7 ps, at most 16.7 ps | `make check-flat-clocks`, run 37 |
| core_clk port skew at the top's port registers | 50 ps | 8.6 ps at SS | `make signoff`, run 37 |
| starting utilization, partition | 58% | 57.4% of the placed netlist | `make check-floorplan`, run 37 |
| outline | 10,400 um2 partition, 139,500 um2 top | 10,361 um2 (102.06 x 101.52 um); 139,128 um2 (518.4 x 268.38 um) | `signoff run` goals |
| top channels | 12 um | 9.83 to 10.26 um | `make check-channels`, run 37 |
| SLVT share | 32% | 12.0% over the whole design, 20.9% of the top's own cells | `make check-slvt`, run 37 |
| static IR drop | 3% per rail over both levels (0.5% partition, 2.5% top) | partition 0.38%; top 1.92% VDD, 1.86% VSS | `make signoff`, run 37 |
| slew at SS | 320 ps | no pin over at either level, nor at the partition pins in flat timing | `make signoff`, run 37 |
| flat timing, SS and FF, both modes | met | func setup +13.2 ps at SS, hold +8.0 ps at FF; shift hold +8.0 ps at FF, +20.3 ps at SS | `make check-flat`, run 37 |
| power, workload at TT | | partition 27.43 mW; top 290.0 mW, of which the banks 274.0 mW (estimate) | `make signoff`, run 37 |
| partition cells | about 26,000 | 32,563 synthesized, 36,545 placed | run 36 |
| top cells of its own | about 16,000 | 42,890 synthesized, 48,072 placed, 357 added by the routed ECO | runs 36 and 37 |
| bench coverage | 90% lines and branches | partition 100% and 98.2%; top 100% and 99.5% | `make signoff`, run 37 |
| mutants caught | 26 of 30, 14 of 20 | partition 28 of 30, 18 of 20; top 28 of 30, 20 of 20; four survivors proved unreachable in `tests/formal`, two open | `make signoff`, run 37 |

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
| `make gds-top` | the top, built on the partition's views, through routing, the routed ECO (`make eco-top`: the partition clock pins balanced by tap threshold flavour, a buffer beside every partition input pin with a slow edge, then repair in func and shift on its own extraction and an incremental route, up to three rounds while misses remain) and the merged GDS |
| `make signoff` | the partition's views, `signoff run` on both levels, and the own checks; it fails if any of them fails |
| `make own-checks` | the project's own checks, four at a time: the four-state reset simulation on the RTL and the netlists, floorplan and starting utilization, the 16 Gray buses from the flat design, clock trees, SLVT share, scan shift through every chain of both levels, channels, and flat timing with slews and both levels' clock trees from the sign-off runs (in OpenSTA). The SDCs set no clock-path transition limit, so no clock-pin slew check is made |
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

`signoff/pending` is empty. What stays open:

- DR-17: a start taken in the cycle after the chains are disarmed leaves the
  top's credit count two above a partition's deskew buffer, and a later
  window can skip the chain in the cycle of a write into its full buffer.
  `make formal-deskew-skip` reaches it in a simulation of `sweep_control`
  and two partitions. Whether the full top can take a start in that cycle
  was not checked, and no RTL fix has been made.
- DR-18: a lane reset whose flush reaches the top in the cycle that the
  marker window closes, while another chain shows no marker, stalls the
  field and overflows the early chains' deskew buffers, where the
  specification drops the reset chain at once. It was reached in a
  simulation of the top on `1c30f99`; the reference model refuses a reset
  before the window of slot 0, so there is no case in `tests/cases`.
- Mutants: partition survivors 6 and 27 differ from the RTL only in those
  two cases, so no case that follows the specification catches them and no
  proof can exclude them (`doc/verification.rst`).
- The partitions' Liberty views have no slew limit and scalar checks at
  their input pins. The top's routed ECO buffers slow partition inputs at
  their pins, and flat timing checks the result, but the top's earlier
  stages do not see those edges.
- The top's own cell count is three times the plan, mainly in the ranker,
  the bank pipelines and the crossbar (`runs/002-top-synthesis.rst`).
