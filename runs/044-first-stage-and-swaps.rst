Run 44: synchronizer first stages inside the chains, threshold swaps after each ECO route
========================================================================================

Run 44 builds both levels from an empty build folder on a new machine at
``9c98697``, with the Makefile's targets alone (``make views-chain``,
``make signoff-chain``, ``make gds-top``), and the own checks that read the
partition (``make check-reset``, ``make check-clock-tree``). It answers two
failures that ``make signoff`` at ``e75175d`` gave at the top:

* ``crossings``: ``u_crossing.g_status[28].u_status_sync.stage1`` fed the
  lockup latch ``scan_lockup_0_1`` besides its second stage. The chains are
  ordered again once the clock tree is built (``scan_restitch`` in
  ``flow/scan.tcl``), and that kept a first stage off the end of a run only
  where the run ends at ``scan_out``. Since ``9c98697`` no run ends on a
  first stage, whether it ends at a lockup latch or at ``scan_out``.
* ``slack``: func setup at SS -47.0 ps (-46.952 ps in that report) from
  ``u_ranker/candidate[55]`` to ``u_ranker/list_beam[663]``, 28 endpoints,
  after the fourth ECO round. Each round routes every signal net again along
  its guides, which moves the ranker's paths by tens of ps. Since
  ``9c98697`` each round ends with a step on the routed cells
  (``eco_after_route`` in ``flow/rxss_top/route_eco_rxss_top.tcl``): on the
  round's final extraction, ``repair_timing -sequence vt_swap`` swaps cells
  of missing setup paths for their twins of a lower threshold voltage, which
  keep the outline and the pin shapes, so no wire changes. A swap of another
  outline, or one on a hold path that misses in either mode at either
  corner, is taken back.

The third failure of that report, ``record``, follows from the second: the
recorded top setup slack (+6.4 ps, run 42) no longer matched the layout.

Partition
---------

``make views-chain`` took 172 minutes (14:22 to 17:14 UTC, of which the
ECO round 72 minutes, with its full route after DRT-1231). The layout equals
runs 42 and 43: 112,965 um of wire after the detailed route, one ECO round
with no miss, the final report at setup +71.0 ps (SS) and hold +8.4 ps (FF),
10,026 core_clk registers at a mean arrival of 201.4 ps in the slow view.
``make signoff-chain`` gave SIGNOFF PASS with 28 checks passed (setup
+67.0 ps, hold +8.4 ps, 6,242.2 um2 of cells, 113,160 um of wire,
27.515 mW), ``record`` included. Own checks: ``make check-reset`` PASS (RTL,
both levels), ``make check-clock-tree`` PASS.

Top
---

``make gds-top`` began at 17:14: synthesis, floorplan, placement (12.2% of
the free core area), clock tree, global route, and a detailed route that
ended with 0 violations at about 18:45 (470,377 um). On the clock tree
database the two lockup latches of the top are fed by
``u_crossbar/stage_a_data[25]`` and ``u_crossing/g_status[9].u_status_sync/stage2``
(a scratch read of ``4_cts.odb``); no first stage feeds a latch.

ECO round 1 before its repair read func SS setup -83.8 ps (12 endpoints,
``u_chain_7/scan_in[0]``, with the flat margins), shift SS hold -64.7 ps
(83 endpoints) and 10 slew pins. Its repair left -45.9 ps at
``u_chain_7/scan_in[0]`` with the flat margins and shift FF hold -8.4 ps at
three partition scan inputs (``u_chain_5/scan_in[0]`` the worst); 282
cells were new or resized.

Round 1 took 64.0 minutes, 48 of them in the detailed route of every
signal net along its guides, which left 0 violations. On the round's final
extraction, with the flat margins, the threshold swap step swapped 8 cells
and took none back (278 s). Against the sign-off constraints alone the
round then read:

.. code-block:: text

   eco: after  func  SS setup worst   -53.3 ps,    5 endpoints failing, worst at u_chain_7/ctl_slot_length[11]
   eco: after  func  SS hold  worst    36.1 ps,    0 endpoints failing
   eco: after  func  FF setup worst   173.9 ps,    0 endpoints failing
   eco: after  func  FF hold  worst     8.4 ps,    0 endpoints failing
   eco: after  func  max slew 57 pins, max capacitance 0 pins over the Liberty limits
   eco: after  shift SS hold  worst     3.5 ps,    0 endpoints failing
   eco: after  shift FF hold  worst    -4.2 ps,    1 endpoints failing, worst at u_link/word[12][30]$_DFFE_PP_/SI
   eco: after  shift max slew 57 pins, max capacitance 0 pins over the Liberty limits
   eco: 120 misses left

The worst setup miss is a partition input, where the swaps found little to
take: the log names only the worst endpoint, so whether any of the other
four lies in the ranker was not read. The 57 slew pins and the shift hold
miss came with the route. The loop went on to round 2 at 19:49 UTC, which
was stopped before it ended, to land the session within its time; this run
has no final database or GDS of the top.

Not run on this layout: ``make signoff-top``, ``signoff run --record``, and
the own checks that read the top (flat timing, clocks over both levels,
Gray buses, scan shift, SLVT share, channels, floorplan, reset on the
netlists). ``runs/signoff.csv`` still holds run 42's top figures.
