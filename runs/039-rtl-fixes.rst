Run 39: both levels from the fixed RTL
======================================

Run 39 builds both levels from the RTL with the fixes of DR-17 to DR-21, in
this checkout with an empty build folder. The stages of
``make signoff`` were run as separate make targets so that the partition's
sign-off could run beside the top's flow: ``make views-chain`` from commit
``22f5df8`` (the deeper deskew buffer), then ``make gds-top`` and ``make
signoff-chain`` from ``411655d``. No commit between them changes an input
of the partition's flow, and the commits after ``411655d`` change documents
only.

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

``make gds-top`` on the new partition views had reached the first round of
the routed ECO when this record was written, and was not finished.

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
   * - routed ECO, before repair
     - func SS setup -90.3 ps (15 endpoints, ``u_chain_7/scan_in[0]``);
       shift SS hold -74.7 ps (87 endpoints, ``u_registers/sticky[10]``)
   * - routed ECO round 1, after repair
     - func SS setup -122.1 ps (4 endpoints, ``u_chain_7/scan_in[0]``);
       shift hold met at SS and FF

The new partition view asks 44 ps of hold and 20 ps of setup at
``scan_in[0]``, and the path from the top's ``scan_in`` port to partition 7
is the worst at every stage. It is the first thing to read if the later
rounds do not close it. Not run on the new layout: the top's sign-off, and
the own checks that read the top (scan, floorplan, Gray buses, SLVT share,
channels, clocks over both levels, flat timing).
