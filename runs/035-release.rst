Release run 1.0
===============

Both levels were built and signed off from an empty build folder in a clean
clone of the repository, for release 1.0 (``doc/release.rst``).

``make signoff`` was started at ``8bda23b``. While the partition was being
built, the clone was fast-forwarded to ``c02df59``, before the top's flow
began: the commits in between change only the top's ECO script
(``flow/rxss_top/eco.tcl``), the shift constraints of both levels and
``signoff/pending``, none of them an input of the partition's flow, so its
stamps kept the partition, and the top was built wholly at ``c02df59``. The
partition's sign-off inside ``make signoff`` read the partition's shift
constraints of ``8bda23b``. The record in ``runs/signoff.csv`` was then
renewed with ``--record`` (the partition's exception counts; the top's
bench, size, placement, routing, exceptions, slack and power figures), and
``signoff run --release`` was run at each level on the same databases.

Partition
---------

The partition was rebuilt on the reset synchronizer wrapper whose stages
both clear on reset. Synthesis gave 32,545 cells (32,541 before), and the
layout came out differently from run 13's:

.. code-block:: text

   summary: global_route slow setup wns 0.3 tns 0.0, hold wns 14.2 tns 0.0 (ps)
   summary: global_route 37549 cells

``make signoff`` read SIGNOFF FAIL with 25 checks passed. Shift hold missed
by 13.0 ps at FF and 4.3 ps at TT on ``u_elastic/write_gray[2]`` into its
synchronizer's first stage D pin, which captures nothing in shift; the
partition's shift constraints now cut hold at the D pins of the lane-core
crossings, as func does, on the ground that ``make formal-scan-flop`` proves.
36 pins stay over the 320 ps slew limit at SS (worst ``u_deskew/_6464_/A``
335.3 ps), because the partition's repair at global route has no margin and
the partition has no routed repair. The ``--release`` run read SIGNOFF FAIL
with 26 checks passed, failing on those slews alone.

Top
---

.. code-block:: text

   eco: before func  SS setup worst     8.9 ps,    0 endpoints failing
   eco: before shift SS hold  worst   -88.1 ps,   87 endpoints failing
   eco: 107 cells new or resized, 95 of them new
   eco: detailed route left 0 violations

``make signoff`` read SIGNOFF FAIL with 24 checks passed: drc, lvs,
routing, slack, ir, equiv, gatesim, bench, mutants, power and the goals
pass. Failed: electrical (``place6861/Y`` at 330.1 ps against 320 ps, one
pin, func and shift at SS), levels (the partition's FAIL) and record (the
figures recorded were run 32's). Open: clocks (core_clk port skew 52.8 ps
at SS against 50 ps, ``u_ranker/list_beam[403]``) and rtl. The rtl check now
passes resets and outputs; 164 next states, among them the second stages of
the status synchronizers, and 23 partition inputs still differ.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rxss_chain``
     - ``rxss_top``
   * - setup, worst of modes at SS
     - +33.0 ps
     - +2.7 ps
   * - hold, worst of modes and corners
     - +4.2 ps (``--release``)
     - +10.4 ps
   * - IR drop, worst rail (limit 0.5% / 2.5%)
     - 0.33%
     - 1.91%
   * - power, workload at TT
     - 27.32 mW
     - 289.1 mW (banks 273.1 mW, an estimate)
   * - cells placed
     - 36,258
     - 48,265 own, 291,166 over both levels
   * - route and drc violations
     - 0, 0
     - 0, 0
   * - mutants caught
     - 93.3%
     - 93.3% (28 of 30), control 20 of 20

Own checks
----------

``make -k own-checks`` ran inside ``make signoff`` after the top's sign-off.
Its reset checks passed on the RTL and the netlists of both levels; the
top's netlist simulation took 34 minutes, so the remaining checks were also
started by hand on the same clone with ``make -k -j 5`` while it ran, and
their figures are given here. The sequence inside ``make signoff`` then
repeated them.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset, RTL and partition netlist
     - PASS
   * - reset, top netlist
     - PASS, 4 cases (34 minutes of simulation)
   * - scan shift
     - PASS, 4 partition chains and 12 top chains
   * - Gray buses (flat, SS)
     - PASS, write 146.3 ps and 17.8 ps, read 121.6 ps and 20.9 ps
   * - core_clk inside the partition
     - PASS, 157.1 to 198.9 ps, skew 41.8 ps
   * - core_clk over both levels (flat, SS)
     - FAIL, 460.6 to 572.2 ps, skew 111.6 ps against 100 ps
   * - lane_rclk (flat, SS)
     - PASS, 129.5 to 145.4 ps, skew 15.9 ps
   * - flat timing
     - FAIL: func setup -7.2 ps at SS (``scan_in[7]`` into ``u_chain_7``'s first scan
       flop); shift hold -21.9 ps at SS and -8.7 ps at FF; func at FF passes
   * - SLVT share
     - PASS, 12.0% overall, 20.9% of the top's own cells
   * - channels
     - PASS, 9.83 to 10.26 um
   * - floorplan
     - FAIL on chains 8 to 10 of the routed top, read as 0 flops: the trace
       looked through BUF cells only, and the ECO put an ``HB4xp67`` after
       those scan inputs. Fixed at ``7576f5c``; the fixed check passes every
       item on this layout.

``make handoff`` built and read back all 22 views of both levels from this
clone (``handoff-check: PASS``); its manifest names the commit as dirty
because ``runs/signoff.csv`` had just been rewritten by the record runs.

Release runs
------------

.. code-block:: text

   SIGNOFF FAIL rxss_chain (not signed off): 26 passed; failed: electrical
   SIGNOFF FAIL rxss_top (not signed off): 24 passed; failed: rtl, clocks, electrical, levels, record

A release run may leave nothing open, so the top's two open items count as
failures there. Its record check failed on ``timed_endpoints`` (29,854
against 27,758), which comes from the constrained check that the record run
(``--only bench,size,placement,routing,exceptions,slack,power --record``)
did not include; every other main figure agreed with the renewed record.
The partition's figures agreed with the record after its exception counts
were renewed.
