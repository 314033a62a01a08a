Run 39: both levels from the fixed RTL
======================================

Run 39 builds both levels from the RTL with the fixes of DR-17 to DR-21, in
this checkout with an empty build folder. The stages of
``make signoff`` were run as separate make targets so that the partition's
sign-off could run beside the top's flow: ``make views-chain`` from commit
``22f5df8`` (the deeper deskew buffer), then ``make gds-top`` and ``make
signoff-chain`` from ``411655d``. No commit between them changes an input
of the partition's flow. The commits after ``411655d`` change documents and
the top's ECO steps (``flow/rxss_top/route_eco_rxss_top.tcl``), and leave
``flow/route_eco.tcl``, which the partition's ECO stamp hashes, as it was.

Causes and fixes
----------------

Five faults lost records or a command in cases that the specification
allows. Each has a generated case group that fails on the RTL of ``bfd7e42``
and passes now (the design review, DR-17 to DR-21).

The marker window counted its limit on one reference chain, the
lowest-numbered chain that showed its marker when the window opened. With
fields back to back, several markers already wait at the opening, and the
chain that holds the most entries is not that chain; after the first
chain's lane reset or with its lane stopped, it is not either. An early
chain then held about 35 entries when the window closed, against 32. The
window now closes on the count of any chain that shows its marker.

A command taken by the core just before a core reset was answered at the
take, and the cfg side gave ``cfg_ack`` up to 47 ns into the reset while the
reset aborted the sweep or dropped the dump frame. The core now marks its
answer aborted in reset, and the cfg side sends the command again once the
reset has ended.

At a start on the window's count the fullest chain holds 27 entries, and a
lane that stops in the first advances holds the field for up to 7 more
cycles: 34 against a buffer of 32. The buffer now holds ``DESKEW_DEPTH`` +
18 entries.

The fixes of DR-17 and DR-18 are those of the functional ECO prepared on
release 1.1 (``eco/``), taken into the RTL unchanged.

Cases on the RTL of ``bfd7e42``:

.. list-table::
   :header-rows: 1

   * - case
     - ``bfd7e42``
     - now
   * - ``window_limit/back_to_back_missing``, ``back_to_back_late``
     - report header 52004088 for 52004008, ``CHAIN_FLAGS`` 800088
     - pass
   * - ``window_limit/first_reset``
     - header 520040fe for 52005010, ``CHAIN_FLAGS`` ee00fe
     - pass
   * - ``window_limit/first_stop``
     - header 520010ef for 5200505a, ``CHAIN_FLAGS`` ef00ef
     - pass
   * - ``stop_after_count/late_384``, ``unmarked_464``
     - report words differ, ``CHAIN_FLAGS`` df00ff and fb00ff
     - pass
   * - ``core_reset_command/reset_38``, ``reset_42``
     - ``cfg_ack`` 37.0 and 33.0 ns into the core reset
     - pass
   * - ``core_reset_command/reset_46``, ``reset_50``
     - ``SWEEP_RUNNING`` 0 after the start's ``cfg_ack``
     - pass
   * - ``reset_window/close_exact``, ``restart/disarm_plus_1``
     - fail (``eco/README.md``)
     - pass

With the old depth of 32 entries and the other fixes, both
``stop_after_count`` cases and ``first_stop`` still fail on deskew overflow.

The command crossing's proof passes on the new RTL (``safety`` and ``live``
by abc pdr), and its claim of no ``cfg_ack`` while the cfg side sees the
core in reset fails on the crossing of ``bfd7e42`` at step 83.

Partition mutant 97 (``aln_credit`` high in core reset) survived the first
mutation run of the new bench. A start written during a core reset is taken
in the top's first cycle after it, while the partitions are still in reset,
and the count of every armed chain stays 2 above its buffer. It shows only
once an idle lane clock empties the buffer of the pacing chain, so the
``resets`` run now pauses the lanes, which catches it.

Partition
---------

``make views-chain`` took 178 minutes on this machine, 71 of them in the
detailed route and about as many in the routed ECO's full route again. The
ECO's first round left no miss.

.. list-table::
   :header-rows: 1

   * - figure
     - run 38
     - run 39
   * - synthesized cells
     - 32,563
     - 32,589
   * - utilization at placement
     - 57.4%
     - 57.7% (at most 58%)
   * - setup at SS, hold
     - +34.4 ps, +8.0 ps
     - +67.0 ps, +8.4 ps
   * - cell area, wire length
     - 6,211.4 um2, 112,579 um
     - 6,242.2 um2, 113,161 um
   * - power, workload at TT
     - 27.43 mW
     - 27.51 mW
   * - core_clk in the partition, sign-off SPEF
     - 196.0 to 249.7 ps, skew 53.7 ps
     - 196.4 to 239.4 ps, skew 43.1 ps

``make signoff-chain`` gave SIGNOFF FAIL with 27 checks passed and one
failed, ``record``, because the new setup slack lies outside 2% of the
period from the recorded one::

    fail setup_slack_ns: 0.067028, recorded as 0.034408 (within 0.02)

Every other check passed, mutants included (29 of 30 and 18 of 20).

``signoff run --record`` on the same databases then gave SIGNOFF PASS with
27 checks passed and wrote the new figures into ``runs/signoff.csv``. Scan
shift through the four chains, the floorplan check of the final database
(63.3% after routing without fillers), the clock tree check on the sign-off
SPEF and the reset checks of both levels on the RTL and the netlists pass.

Top
---

``make gds-top`` on the new partition views, in the same build folder. The
top's flow through detailed routing ran from ``411655d``; its routed ECO
was then run four times, each from the routed database of the flow
(``5_3_fillcell.odb``) because its scripts had changed: from ``e58c8d3``,
from a working tree with the scan link guides of ``48869d7`` in bands three
global cells wide (not committed), from ``48869d7`` and from ``e2688f8``.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis, placement
     - floorplan check passes, 12.2% of the free core area at placement
   * - clock tree
     - setup -47.2 ps at ``u_chain_7/scan_in[0]`` after the flow's repair
   * - global route
     - 0 overflow; setup -134.9 ps, 3 endpoints, at ``u_chain_7/scan_in[0]``
   * - detailed route
     - 0 violations, 483,803 um
   * - routed ECO, before repair (``e58c8d3``)
     - func SS setup -90.3 ps (15 endpoints, ``u_chain_7/scan_in[0]``);
       shift SS hold -74.7 ps (87 endpoints, ``u_registers/sticky[10]``).
       Round 1's repair left func SS setup -122.1 ps at
       ``u_chain_7/scan_in[0]``; the run was stopped in its detailed route
       when the session ended

The scan links
~~~~~~~~~~~~~~

On the routed wires, before any ECO, the path from the ``scan_in[7]`` port
to ``u_chain_7/scan_in[0]`` missed func setup at SS by 82.8 ps
(``scan_in[3]`` -14.8 ps, ``scan_in[6]`` -9.6 ps), read in a scratch
session with the SDC of sign-off. The port is on the west edge and the
pin 442 um east of it. The link took 270 ps from the port to the pin
through four buffers, because the global router had laid its first net
(118 um) and its last (103 um) on M2, at 46 ohm/um, against 12 on M6.
``scan_out[7]`` from ``u_chain_7`` had +40.2 ps on a link of the same kind.
The partition view asks 20 ps of setup at ``scan_in[0]``, and its
``scan_out`` arcs take about 440 ps at SS.

The incremental global route does not route a net again because its wires
are gone, so the top's ECO now gives each scan link net of 40 um or more
that is not yet on M6 and M7 guides of its own ahead of the detailed route
(``48869d7``): a via stack at each pin, M6 along x and M7 along y. A trial
in a scratch session routed 27 such nets with no violation left and 91 to
100% of their length on M6 and M7. With bands three global cells wide, the
ECO's full route (see below) left 279 violations, among them vias of two
scan link nets along the supply straps, so the bands were made 11 and 21 cells
wide; that route still left 275, 54 of them on scan link nets, and the
route settings of ``e2688f8`` cleared them all.

The partitions' clocks
~~~~~~~~~~~~~~~~~~~~~~

Routed, the top's registers had their clock at 580.8 ps at SS (mean)
against 522.3 ps at the tree stage, while the partition pins stayed at
315 to 335 ps. With the view's 202.3 ps inside, the partitions' registers
came 44 to 64 ps before the top's. The ECO's tap flavours now aim at the
later of the latest pin and the registers' mean less the view latency
(379.5 ps): every quarter and partition tap took RVT, and the pins moved
to 342.8 to 372.3 ps.

The ECO's route
~~~~~~~~~~~~~~~

In both later runs the ECO's incremental detailed route stopped after
about 25 minutes on a pin without access (DRT-1231,
``u_bank_3/rank_entry[16]$_DFFE_PP_/SI``), and the ECO routed every signal
net again. In the run from ``48869d7`` that full route ran without the
top's layer adjustments, pin access and route arguments, and its detailed
route stayed at 275 violations from its fifth pass to its twentieth, mostly
on M2 and M3 in the spine, where the flow's route of the same placement
ended at 0. Its timing after the route, on the sign-off constraints: func
SS setup -45.6 ps (63 endpoints, ``u_ranker/list_beam[315]``), FF hold
-7.7 ps at ``u_bank_7`` ``addr_in[5]``, 5 slew misses; the scan links no
longer bound. From ``e2688f8`` the top's ECO steps route as the flow's
route stage does; its global route then derated the layers as the flow
does and matched the flow's usage (8.24% in all, 0 overflow).

Round 1 from ``e2688f8`` (85.4 minutes, the incremental route again
stopped on the same pin): the full route ended at 0 violations. On its
own extraction, against the sign-off constraints:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - -55.0 ps, 146 endpoints (``u_ranker/list_beam[315]``)
     - +28.1 ps
   * - func FF
     - +188.2 ps
     - -7.9 ps, 18 endpoints (``u_bank_3`` ``wd_in[25]``)
   * - shift SS
     - +1311.4 ps
     - -12.2 ps, 5 endpoints (``u_registers/cfg_rdata[5]``)
   * - shift FF
     - +1773.8 ps
     - -7.9 ps, 18 endpoints
   * - slew
     - 35 pins over the Liberty limits
     -

Read on the same database in a scratch session, the scan links at func SS:
``u_chain_7/scan_in[0]`` -7.4 ps (-82.8 ps before the ECO),
``u_chain_3`` +37.3 ps, ``u_chain_6`` +86.1 ps, ``u_chain_2`` +130.6 ps;
``scan_out[7]`` +37.2 ps, ``scan_out[6]`` +9.4 ps. The repair of the round
had met the ranker's paths on the flow's routing; the full route moved
them by up to 55 ps.

Round 2 (34.7 minutes) repaired on round 1's extraction: func SS setup
-55.0 ps became -75.7 ps with the flat margin at ``u_chain_7/scan_in[0]``
(1 endpoint), shift SS hold -42.2 ps became +12.7 ps. Its incremental
detailed route did not stop this time and ended at 0 violations after 24.5
minutes, with 1,456 nets routed again (the changed nets and those of cells
within 2 um of a changed cell). On its own extraction:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - -98.4 ps, 122 endpoints (``u_ranker/list_beam[322]``)
     - +31.1 ps
   * - func FF
     - +180.3 ps
     - +9.9 ps
   * - shift SS
     - +1310.6 ps
     - +12.7 ps
   * - shift FF
     - +1773.6 ps
     - +9.9 ps
   * - slew
     - 8 pins over the Liberty limits
     -

Hold in both modes and the route are now clean, and the misses left are
setup at SS in the ranker's ``list_beam`` registers and 8 slews. The func
repair of each round met those paths on its estimates; the shift hold
repair and the route came after it. ``u_chain_7/scan_in[0]`` read
-16.3 ps in the same scratch session as below. Round 3
started from this database and was stopped when this record was written,
so that the repository could land.

Not run on the new layout: the top's GDS and sign-off, and the own checks
that read the top (scan, floorplan, Gray buses, SLVT share, channels,
clocks over both levels, flat timing). The reset checks on the RTL and
both levels' netlists were run again from ``48869d7`` and pass (3 and 4
cases at the partition and the top).

The worst path after round 2, read in a scratch session on the round's
database and extraction, runs from ``u_ranker/candidate[56]`` to
``u_ranker/list_beam[322]`` (-98.4 ps). Its first cell after the flop is
``u_ranker/hold14664``, an ``HB4xp67_ASAP7_75t_R`` delay cell of 119 ps at
SS that round 1 inserted. The ECO's repair used 79 such cells in round 1
and 133 by the end of round 2, although the flow's list of cells not to use
bars every ``*xp*`` cell: the ECO session does not apply that list. The
launch clock of the path also comes 66 ps after its capture clock (537.3
against 471.2 ps, 49.5 ps of it returned as reconvergence pessimism).

Next: apply the flow's list of cells not to use in the ECO session (it
changes the top's ECO from its first round), find which repair put
``hold14664`` on a net of a func path that the shift repair is meant to
leave alone, and read the ranker's ``list_beam`` paths again on the new
rounds; find why the first round's incremental route finds no access point
at ``u_bank_3/rank_entry[16]$_DFFE_PP_/SI``; then ``make signoff-top``,
``signoff run --record`` on the top and the own checks.
