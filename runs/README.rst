RXSS runs
=========

Each row is a flow run that reached the stage named. Slack figures are at SS
(0.63 V, 100 C) with 5% derates and the specification's uncertainty, in ps.
Before the clock tree the clocks are ideal. From the clock tree on, setup
and hold are the worst over SS and FF in the flow's functional constraints. Hold is not repaired before the
clock tree, so no hold figure is given there. Cells are standard cells
without taps and fill. A record of each run that decided something is in the
file named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - 1
     - partition
     - synthesis
     -
     -
     -
     -
     -
     - 32,541
     - 4,914
     - 001-partition-synthesis.rst
   * - 2
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 41,617
     - 5,260 and 8 banks
     - 002-top-synthesis.rst
   * - 3
     - partition
     - placement
     - +122.8
     - 0
     -
     -
     -
     - 32,237 placed
     - die 8,874
     - 003-partition-placement.rst
   * - 4
     - top
     - placement
     - +68.9
     - 0
     -
     -
     -
     - about 41,000 placed
     - die 123,600
     - 004-top-placement.rst
   * - 10
     - partition
     - clock tree and repair
     - +27.9
     - 0
     - +10.0
     -
     -
     - 41,457
     - 77% of the core
     - 010-partition-clock-tree.rst
   * - 11
     - partition
     - global route
     - +25.0
     - 0
     - +9.5
     - 0
     -
     - 41,961
     - 78% of the core
     - 011-partition-route.rst
   * - 30
     - top, on the altered abstract
     - clock tree
     - -93.7
     - -121.7
     - +10.7
     -
     -
     - 50,546 own
     - die 123,600
     - 030-top-clock-trunk.rst
   * - 30
     - top, on the altered abstract
     - detailed route, first iteration, stopped
     -
     -
     -
     - 0
     - 18,183
     - 50,546 own
     - die 123,600
     - 030-top-clock-trunk.rst
   * - 12
     - partition
     - detailed route, RVT swap ECO, GDS
     - +58.0
     - 0
     - +0.7
     - 0
     - 0
     - 41,961
     - 78% of the core
     - 012-partition-route.rst
   * - 31
     - top, on trial views of the routed partition
     - global route, stopped on overflow
     -
     -
     -
     - 77
     -
     -
     - die 123,600
     - 031-top-global-route.rst
   * - 32
     - partition
     - sign-off
     - +49.5
     - 0
     - +0.68
     -
     - 0
     - 41,961
     - 6,517 in cells
     - 032-first-full-signoff.rst
   * - 32
     - top, on the routed partition's views
     - detailed route, GDS and sign-off
     - -99.3
     - -3,847
     - -836.6
     - 296 kept
     - 0
     - 46,361 own
     - die 123,600
     - 032-first-full-signoff.rst
   * - 13
     - partition, 102.06 x 101.52 um
     - detailed route, ECO, GDS and sign-off
     - +30.7
     - 0
     - +0.58
     - 0
     - 0
     - 37,682
     - 6,199 in cells
     - 013-partition-rebuild.rst
   * - 33
     - top, 518.4 x 268.38 um, on run 13's views
     - detailed route, GDS and sign-off
     - -54.2
     - -2,503
     - -151.2 (shift)
     - 0
     - 59
     - 48,715 own
     - die 139,127
     - 033-top-rebuild.rst
   * - 34
     - top, as run 33 with the grid off the spine edges and split M9
     - detailed route, two ECO rounds, GDS and sign-off
     - +32.0
     - 0
     - +10.2
     - 0
     - 0
     - 48,275 own
     - die 139,127
     - 034-top-grid-and-eco.rst
   * - 35
     - both levels, release 1.0 from a clean clone
     - ``make signoff`` and ``signoff run --release``
     - +2.7 (top), +33.0 (partition)
     - 0
     - +10.4 (top), +4.2 (partition)
     - 0
     - 0
     - 48,265 own, 36,258 partition
     - die 139,128
     - 035-release.rst
   * - 36
     - both levels, rebuilt for the release misses
     - ``signoff run --record`` at each level
     - +4.1 (top), +34.4 (partition)
     - 0
     - +10.7 (top), +8.0 (partition)
     - 0
     - 0
     - 48,072 own, 36,545 partition
     - die 139,128
     - 036-closure-rebuild.rst
   * - 37
     - both levels from a clean clone, top ECO with partition input buffers
     - ``make signoff``
     - +9.9 (top), +34.4 (partition)
     - 0
     - +10.7 (top), +8.0 (partition)
     - 0
     - 0
     - 48,341 own after the ECO, 36,545 partition
     - die 139,128
     - 037-flat-boundary.rst
   * - 38
     - both levels, release 1.1 from a clean clone of ``89a0008``
     - ``make signoff``, ``make handoff``, ``signoff run --record``
     - +9.9 (top), +34.4 (partition)
     - 0
     - +10.7 (top), +8.0 (partition)
     - 0
     - 0
     - 48,341 own after the ECO, 36,545 partition
     - die 139,128
     - 038-release-1.1.rst
   * - 39
     - partition, from the RTL with the fixes of DR-17 to DR-21; the top
       through two rounds of its routed ECO (0 route violations, hold met,
       func SS setup -98.4 ps in the ranker), not signed off
     - ``make views-chain``, ``make signoff-chain``, ``signoff run --record``
     - +67.0
     - 0
     - +8.4
     - 0
     - 0
     - 36,535
     - die 10,361
     - 039-rtl-fixes.rst
   * - 40
     - top, the current RTL on run 39's route, ECO with the flow's cells
     - routed ECO, three rounds, and GDS; not signed off
     - -30.2 (ECO extraction)
     -
     - +10.8 (ECO extraction)
     - 0
     - 3,128
     - 49,368 own
     - die 139,128
     - 040-top-eco.rst
   * - 41
     - top, the current RTL (DR-22) laid out again on run 39's partition
     - routed ECO, four rounds (the fourth outside the Makefile), GDS and
       sign-off; SIGNOFF FAIL on ``levels`` only, flat func SS -29.6
     - +6.4 (sign-off)
     -
     - +9.9 (sign-off)
     - 0
     - 0
     - 42,807 own synthesized
     - die 139,128
     - 041-top-relayout.rst
   * - 42
     - both levels of the current RTL from an empty build folder
     - ``make views-chain``, ``make gds-top`` (four ECO rounds), sign-off
       of both levels (SIGNOFF PASS), own checks; flat func SS -27.5
     - +7.8 (sign-off)
     -
     - +9.9 (sign-off)
     - 0
     - 0
     - 48,846 own placed
     - die 139,128
     - 042-both-levels-from-empty.rst
   * - 43
     - both levels with derated partition views
     - ``make views-chain``, ``make signoff-chain`` (SIGNOFF PASS),
       ``make gds-top`` with its ECO loop stopped twice, four rounds in the
       third, 28 misses left, not signed off; flat func SS -28.2
     - -47.0 (ECO, round 4)
     -
     - +10.5 (ECO, round 4)
     - 0
     - 0
     -
     - die 139,128
     - 043-derated-views.rst
   * - 44
     - first stages kept inside every chain run, threshold swaps after
       each ECO route
     - ``make views-chain``, ``make signoff-chain`` (SIGNOFF PASS),
       ``make gds-top`` stopped in its second ECO round, not signed off
     - -53.3 (ECO, round 1)
     -
     - -4.2 (ECO, round 1, shift FF)
     - 0
     - 0
     -
     - die 139,128
     - 044-first-stage-and-swaps.rst
   * - 45
     - the top's ECO with rewired nets on estimates and swaps that keep
       the wires
     - ``make gds-top`` on run 44's partition (three ECO rounds, 1 miss
       left), ``make signoff-top`` (one slack miss, in
       ``signoff/pending``), own checks; flat func SS -39.3, flat shift FF
       hold -1.8
     - -29.3 (sign-off)
     -
     - +9.7 (sign-off)
     - 0
     - 0
     -
     - die 139,128
     - 045-rewired-nets-and-kept-wires.rst

Testbench runs that decided something are recorded in
005-mutants.rst.

The Gray pointer buses of the placed partition are recorded in
006-gray-buses.rst.

From run 12 on, slack is taken from the sign-off runs where one exists
(run 32), at the worst mode and corner; the flow's own extraction reads
hold very differently (run 12).

The RTL was frozen at commit ``aa377a4``. Runs 12 to 32 are on that RTL.
The design changed three times after the freeze, each time for a reason
that a sign-off report gave:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
     - Runs on it
   * - ``7f1abb1``
     - The bank read data is registered ahead of the energy add (RTL), and
       the report latency goes from 46 to 47 cycles.
     - Sign-off estimated a setup miss of 99.3 ps at SS on the bank read
       path (DR-15, run 32).
     - the partition rebuild (013-partition-rebuild.rst) and 33 on
   * - ``ebbd6fc``
     - Both reset synchronizer stages clear on reset and are read through
       inverters (synthesis wrapper ``reset_sync``), and the top synthesis
       keeps ``sweep_control``'s per-chain arrays one word a chain.
     - The layout-to-RTL comparison read a set where the RTL has a reset,
       and merged words hid the per-chain registers' names.
     - 34 on
   * - ``aea831b``
     - Both stages of ``sync_cell`` are read through inverters (synthesis
       wrapper).
     - The second stage held the inverse of the RTL's ``stage2``, which the
       layout-to-RTL comparison read as another next state.
     - 36 on

The last two change the mapped cells of wrappers whose RTL is unchanged.
