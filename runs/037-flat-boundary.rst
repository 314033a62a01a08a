Run 37: partition pin edges and the flat port reference
========================================================

Run 37 takes the top of run 36 through a new routed ECO and checks both
levels flat again. The partition is run 36's (``5_route.odb`` of
``89a7f78``), because its ECO path did not change (see Partition below).

Causes
------

Flat port reference in shift.
  Flat timing read the top's shift constraints before it opened the clock
  gates by case analysis. OpenSTA passes no rising edge through an ICG whose
  test enable is held at 1, so the mean clock arrival that the port delays
  count from left out every gated register, and the reference fell on
  ``u_registers/window_length[4]``, a cfg register at the end of the delay
  chain, whose early arrival at FF is 522.3 ps against 570.7 ps for the
  register nearest the whole mean (``u_crossbar/stage_a_data[106]``). The
  top's own sign-off took ``u_link/word[15][27]`` (573.2 ps). All 17 shift
  hold misses of run 36 came from that 50 ps. With the gates opened first,
  run 36's layouts pass shift at FF (hold +8.0 ps) and SS (+15.5 ps).

Partition pin edges.
  The partition's Liberty views give scalar setup and hold at each input
  pin, written without an input slew, and no slew limit. At the top the
  path from ``scan_in[6]`` read +53.0 ps at the partition pin, with a
  193.1 ps edge there; flat timing read -16.5 ps, because the partition's
  first hold buffer took 97.0 ps on that edge where the view counts 28 ps.
  The same probe found 91 partition pins over 320 ps at SS (up to 653.2 ps
  on ``u_chain_7/ctl_slot_length[5]``), which neither level checked: the
  view has no limit at the pin, and the partition's run drives its inputs
  from the SDC's driving cell. Flat timing now counts slew and capacitance
  misses, and on run 36 it failed with 92 pins over the slew limit.

Fixes
-----

``scripts/flat_design.tcl`` now opens the clock gates before it reads the
constraints. ``scripts/flat_timing.tcl`` counts the pins over their slew or
capacitance limit and fails on any. The top's routed ECO
(``flow/rxss_top/route_eco_rxss_top.tcl``, called from
``flow/route_eco.tcl``) buffers every partition input pin whose edge exceeds
250 ps at SS, and ``scan_in[0]`` above 60 ps, with a BUFx4f placed 2 um
outside the partition edge nearest the pin. The slow edge then falls on a
top cell, which the top's repair times and keeps under 320 ps. The func
margin on ``scan_in`` rose from 15 to 25 ps over the port budget, to cover
the 8.4 ps by which flat timing's port reference arrives later at SS than
the top's own and what is left of the view's error.

Three attempts failed on the way and were changed:

- A design-wide ``set_max_transition 320`` in the ECO also bound the input
  pins of the standard cells, whose limit is the library default of
  4,000 ps. The slew repair buffered 81 nets, a ranker net among them, and
  the first round read -51.4 ps at SS once routed.
- The second round stopped in the incremental global route (GRT-0703)
  after the setup repair had taken a buffer out. The top's setup repair now
  keeps every buffer (``-skip_buffer_removal``).
- With the input buffers dont_touch, the slew repair stopped (RSZ-3006),
  because it could not buffer a net in front of one. They stay free.

A second round also left four pins at 321 to 328 ps behind the slew
repair's own wire buffers, which the third round's repair did not fix. The
ECO now upsizes the drivers of pins still over their limit after the shift
repair, up to three passes.

Partition
---------

The partition's ECO path is the same as in run 36: the new steps are the
top's, and the setup repair's options are empty for the partition. The
partition's ECO stamp in this build folder was therefore rewritten by hand
rather than run again. The clean clone below rebuilt the partition from an
empty build folder, and its ``5_route.odb`` and Liberty views have the same
SHA-256 as run 36's, so the partition is exactly run 36's.

Top routed ECO
--------------

Three rounds on run 36's routed top (``make eco-top``, build folder):

.. code-block:: text

   eco: before func  SS setup worst   -24.4 ps,   40 endpoints failing, worst at u_ranker/fetched[53]$_DFFE_PP_/D
   eco: 147 partition inputs buffered at their pins
   eco: 360 cells new or resized, 348 of them new
   eco: after  func  SS setup worst   -54.7 ps,   66 endpoints failing, worst at u_ranker/list_beam[781]$_DFFE_PP_/D
   (round 2)
   eco: 3 partition inputs buffered at their pins
   eco: slew pass 1, 3 drivers of pins over the limit, 3 upsized
   eco: after  func  SS setup worst    -1.5 ps,    2 endpoints failing, worst at u_chain_6/scan_in[0]
   (round 3)
   eco: 7 cells new or resized, 0 of them new
   eco: after  func  SS setup worst    10.1 ps,    0 endpoints failing
   eco: after  shift FF hold  worst    10.7 ps,    0 endpoints failing
   eco: after  func  max slew 0 pins, max capacitance 0 pins over the Liberty limits
   eco: 0 misses left

The first round's -54.7 ps is a ranker path whose wire buffer the ECO's
slew repair placed again (``u_ranker/wire13559``, 132.5 ps at SS against
64.9 ps for run 36's ``wire13412``). The second round's setup repair
recovered it. Every round's detailed route left no violation.

Clean make signoff
------------------

``make signoff`` ran in a clean clone with an empty build folder, started
at ``97b4909``. The clone was fast-forwarded while the partition was being
built, each time before the stage that the new commits changed was reached:
to ``6fbef98`` before the partition's ECO, to ``73041fa`` and ``87db902``
(the top's ECO steps) before the top's flow began, to ``953c80b`` (own
checks four at a time) before the own checks, and to ``9583d3c`` (tests and
documents only). Every stage therefore ran on the content of ``953c80b``,
which the later commits leave unchanged for the flow and the checks.

.. code-block:: text

   SIGNOFF PASS rxss_chain: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.034408 hold_slack_ns=0.007964 ... power_mw=27.433
   SIGNOFF PASS rxss_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=6495.8 wire_length_um=4.8538e+05 power_mw=290.02 setup_slack_ns=0.009851 hold_slack_ns=0.01073

The clone's top ECO printed the same lines as the build folder's, round
for round, and its partition database and views have the same SHA-256 as
run 36's. The top's record check passed against run 36's figures (wire
length +1.0%, cell area +0.6%).

.. list-table::
   :header-rows: 1

   * - figure
     - run 36
     - run 37
   * - top setup at SS / hold, worst of modes and corners
     - +4.1 / +10.7 ps
     - +9.9 / +10.7 ps
   * - top slews over 320 ps at SS, worst pin
     - 0
     - 0, 315.4 ps (``u_link/_8871_/C``)
   * - partition pin edges over 320 ps at SS (flat)
     - 92
     - 0
   * - core_clk port skew at SS (limit 50 ps)
     - 7.9 ps
     - 8.6 ps
   * - IR drop VDD / VSS (limit 2.5%)
     - 1.92% / 1.86%
     - 1.92% / 1.86%
   * - power, workload at TT (banks estimated)
     - 290.0 mW
     - 290.0 mW

Own checks
----------

``make -k own-checks`` ran inside ``make signoff`` on the clone's two
sign-off runs, four checks at a time.

.. list-table::
   :header-rows: 1

   * - check
     - run 36
     - run 37
   * - flat timing, func SS setup
     - -16.5 ps (``scan_in[6]``), FAIL
     - +13.2 ps (``scan_in[6]`` +14.9 ps), PASS
   * - flat timing, shift hold SS / FF
     - +21.6 ps / -28.2 ps, FAIL (port reference read too early)
     - +20.3 ps / +8.0 ps, PASS
   * - flat timing, func FF
     - setup +168.4, hold +8.0 ps
     - setup +178.3, hold +8.0 ps, PASS
   * - flat timing, pins over the slew limit
     - 92 (not counted then; read on run 36 with this commit's check)
     - 0 at every corner and mode
   * - core_clk over both levels at SS (limits 600 ps, 100 ps)
     - 478.8 to 551.4 ps, skew 72.6 ps
     - 483.1 to 557.6 ps, skew 74.5 ps, PASS
   * - lane_rclk over both levels
     - 127.8 to 144.7 ps, at most 16.7 ps
     - 127.8 to 144.7 ps, at most 16.7 ps, PASS
   * - Gray buses, 16 (800 ps, 200 ps)
     - write 113.1 / 11.9 ps, read 120.5 / 21.3 ps
     - the same, PASS
   * - SLVT share, whole design / top's own cells
     - 12.0% / 21.0%
     - 12.0% / 20.9%, PASS
   * - channels, floorplan, starting utilization, partition clock tree
     - PASS
     - PASS
   * - reset, RTL and netlists of both levels
     - PASS
     - PASS (top netlist 34 minutes)
   * - scan shift, 4 partition and 12 top chains
     - PASS
     - PASS

``make signoff`` ended with exit status 0 after 261 minutes (10:33 to 14:55
on 15 cores, shared with the build folder's runs).

Not checked
-----------

Flat timing ran at SS and FF only, not at TT. The input buffers were judged
by flat timing and the top's sign-off; the top's stages before the routed
ECO still read the partition pins without a slew limit. While this run was
made, two RTL faults in corner cases were found by simulation, DR-17 and
DR-18 in the design review (``doc/verification.rst``, partition mutants 27
and 6). Neither is fixed, and neither is reached by a case in
``tests/cases``.
