Top clock trunk
===============

The top's ``core_clk`` is built as an H-tree of placed buffers along the
spine. The port drives the clock mux, which is moved beside the port, and a
feed of three repeaters runs west along the top of the bank row to the root
at the middle of the partition pins (243.5 um). Two half taps (139.3 and
347.7 um) and four quarter taps (87.3, 191.4, 295.5 and 399.8 um) follow, and
each quarter tap drives the ``core_clk`` pins of the north and south
partition beside it. The tree builder is given only the nets below the
trunk (``clock_tree_synthesis -clk_nets``), so the trunk is kept as placed.
The bank clock pins are taken off the net before the tree is built and are
hung on the nearest leaf net of the register tree afterwards. The trunk and
its balance are in ``flow/rxss_top/clock_trunk.tcl`` and
``flow/rxss_top/cts_repair.tcl``.

These runs were made on the placed partition's abstract, whose clock tree is
not built. Its ``core_clk`` pin reads 531 fF and its clock tree path 0 to
9,150 ps, so the runs used a copy of the view with 4 fF on the pin and a
latency of 180 to 220 ps. All figures below are therefore estimates, at SS
with placement parasitics.

First run
---------

The first trunk used BUFx24 (LVT) for every stage and hung the top's
registers on four heads, one at each quarter tap. The partition pins were
reached 405 ps after the port, over the 300 ps budget, because a BUFx24
takes 50 to 65 ps a stage at SS and the AO22x1 of the clock mux gave its
input a slew of 264 ps::

  1    3.5  263.8   42.4   45.6 ^ u_core_clock_mux/u_mux/Y (AO22x1_ASAP7_75t_L)
  1   15.7   30.0   64.6  110.2 ^ core_clk_feed_0/Y (BUFx24_ASAP7_75t_L)

A swap of the trunk buffers in the same database gave these pin arrivals
(no derate, pads included): BUFx24 LVT 457 ps, BUFx16f LVT 426 ps, BUFx24
SLVT 410 ps, BUFx16f SLVT 378 ps. The trunk is now built of BUFx16f SLVT,
and the mux is resized to AO22x2 SLVT. These are 12 cells, so the SLVT share
does not change.

The four register heads were balanced at SS after the tree, but after global
routing hold between heads was 58 ps short on crossbar paths that run from
one quarter to another (``u_crossbar/stage_a_data`` to ``stage_b_data``),
and repair did not close it in 550 iterations. Such paths share the trunk
only down to the root, and 5% derate on some 270 ps of separate branches and
the padding steps between heads add up to that figure. Every top register
now hangs on one head at the root, so that the built tree is the only part
that the two ends do not share.

Second run
----------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - partition pin arrival, SS (ps)
     - 405
     - 312
   * - register arrivals after padding (ps)
     - 681 to 701
     - 511 to 513
   * - pad buffers
     - 899 (the padding oscillated)
     - 1
   * - setup WNS after repair (ps)
     - -357
     - -94
   * - global route overflow
     - 0
     - 0
   * - hold WNS at global route, before repair (ps)
     - -58 (did not converge)
     - -52 (converging)

In the first run the padding step (18 ps) was smaller than the delay of a
BUFx4 pad (25 ps), so the groups overtook each other. The step is now
25 ps, a group is padded only when it is at least half a step early, and
partition pads are BUFx16f because they drive two 70 um wires.

The setup misses left after the second run are on ``scan_in`` into the far
partitions, and most hold repair at the tree (4,246 endpoints) is on the
record inputs ``u_crossbar/stage_a_data``. Both come from the altered view,
whose arcs leave out the 200 ps of latency that the top was balanced to, so
they do not carry over to the routed partition's views.

Routing trial
-------------

The second run's tree was taken on through global and detailed routing on
8 threads, with repair at global route left out. Global routing needed 13
extra iterations and ended without overflow, at 7.3% usage (M2 20%, M3 8%),
after 183 s of pin access and 162 s of routing. The first detailed-route
iteration took 10.6 minutes and left 18,183 violations, mostly M2
end-of-line keep-out (5,314) and shorts (1,832), which is the usual start
for ASAP7. The run was stopped there to leave the cores to the partition's
routing, so convergence of the detailed route is not yet shown.

Setup from ``scan_en`` is left out of the flow's repair. In the first run
it was the worst path (-357 ps into ``SE`` pins across the die), and both
sign-off modes hold ``scan_en`` constant.
