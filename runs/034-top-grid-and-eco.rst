Top grid off the spine edges, and a routed ECO
==============================================

``rxss_top`` was placed and routed again on run 13's partition to remove
run 33's route, lvs and drc misses at their cause, and a repair stage was
added after detailed routing. Synthesis was reused from run 33.

Grid at the spine edges
-----------------------

Run 33's 59 route violations and five VDD shorts all lay at the south
partitions' spine edge (y = 103.52 um). The top's M6 pairs ran every 5.4 um
from 0.783 um above the core's edge, which put one pair on that edge, its
VSS strap 7 nm inside the partitions, and the top's M5 straps ran down to it
through the partitions' pin band:

.. code-block:: text

   VSS M6 1320 103239 510952 103527     (partition edge at 103520)
   VSS M5 206520 103239 206640 162927

No offset at 5.4 um keeps every pair 1 um off both spine edges and a pair in
the south lane strip. At 5.56 um from 0.334 um above the die's edge every
pair clears both spine edges by 2.4 um and each lane strip keeps a pair, and
the partitions' macro grid now has a 1 um halo on the spine edge (pdngen
reads the halo in the partition's own frame, so the mirrored south row takes
the same values). The top's M5 straps now end 2 um from the spine edges.

M9 was 6.6 um wide against the deck's 2 um (M9.W.5). It is now 1.8 um
straps in VSS and VDD pairs every 6.667 um, a third of the bump period, so
that every bump lies on a strap of its own rail. pdngen dropped the straps
of a second ``add_pdn_stripe`` on the same layer, so one call at a third of
the period serves.

Repair at global route to margins
---------------------------------

In run 33 the ranker's paths met setup at global route by 0.5 ps and missed
it by 54 ps once routed, and 68 nets crossed the slew limit. The repair at
global route now works to 30 ps of setup and 20% of slew and capacitance:

.. code-block:: text

   [INFO RSZ-0034] Found 86 slew violations.
   [INFO RSZ-0038] Inserted 82 buffers in 68 nets.
       final |  ... |   30.041 |  0.0 |  0.0 |  0 | u_link/dump_address\[0\]$_SDFFE_PP0P_/D
   [INFO RSZ-0032] Inserted 335 hold buffers.

Global route ended without overflow, and the detailed router reached zero
violations after eight iterations in 18.6 minutes on eight threads.

Routed ECO
----------

``make eco-top`` (``flow/rxss_top/eco.tcl``) repairs the routed top on its
own extraction and routes what it changed, in two rounds. Each round extracts
the routed database in a session of its own (the extractor reorders the
routed wires, and the detailed router then read 6,067 routed nets as broken
in the first attempt), reads the sign-off func and shift constraints in turn
with the timer cleared in between, repairs slew, setup and hold in func and
hold in shift, and routes the changed nets incrementally. Shift reads an
extraction without the nets that the func repair changed, which keep their
placement estimates.

Two faults showed on the way. A shift hold repair that sees only its own
mode put hold buffers on paths that func times against its period: about
100 ps on the cfg-to-core crossings at FF, and 127 ps on ``res_ready``, whose
func budget leaves 450 ps of the period outside. Func setup then read
-58.3 ps at SS. The crossings between the cfg and core registers now keep
their func treatment in shift (no hold check at their D pins, with
``make formal-scan-flop`` proving from the Liberty function that a scan flop
ignores D while SE is 1), and nets of func paths within 150 ps of their
limit are set dont_touch while shift hold is repaired. A single round at a
30 ps shift margin added 6,601 buffers, because thousands of scan steps lie
between 5 and 30 ps, so the margin is 10 ps and a second round takes what
the first round's new nets missed once routed.

.. list-table::
   :header-rows: 1

   * - figure (ECO extraction, SS and FF, ps)
     - routed
     - round 1
     - round 2
   * - func setup, SS
     - +32.1
     - +32.0
     - +32.0
   * - func hold, SS / FF
     - -21.2 (4) / -7.0 (1)
     - +34.8 / +10.2
     - +34.8 / +10.2
   * - shift hold, SS / FF
     - -83.7 (70) / -26.9 (6)
     - -4.0 (7) / +10.2
     - +12.2 / +10.2
   * - slew and capacitance
     - 6 pins
     - 0
     - 0
   * - cells added or resized
     -
     - 91
     - 2
   * - route violations, minutes
     - 0, 18.6
     - 0, 9
     - 0, 3

Sign-off
--------

``signoff run`` of this layout (synthesis of run 33, so without the reset
synchronizer and naming fixes that the rtl check needs) ended SIGNOFF FAIL
with 21 checks passed. routing, drc (0 violations; no M9.W.5 or M5.AUX.3
marker), lvs, slack and electrical failed only because their rows in
``signoff/pending`` had nothing left to cover, and the rows are removed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 33
     - run 34
   * - route violations, VDD shorts
     - 59, 5
     - 0, 0
   * - drc markers judged
     - 60 (M9.W.5, M5.AUX.3)
     - 0
   * - setup, SS / hold, worst of modes and corners
     - -54.2 / -151.2 ps
     - +32.0 / +10.2 ps
   * - slews over 320 ps at SS, capacitance
     - 68, 1
     - 0, 0
   * - IR drop VDD / VSS (limit 2.5%)
     - 1.67% / 1.90%
     - 1.93% / 1.87%
   * - core_clk port skew at SS (limit 50 ps)
     - 59.1 ps, ``u_ranker/candidate_valid``
     - 54.9 ps, ``u_ranker/list_beam[34]``
   * - power, workload at TT
     - 291.2 mW
     - 291.1 mW (banks 275.2 mW, an estimate)

Still open: the port skew above, the rtl check (run with the new synthesis
in the release run), the exception reasons of the shift mode's two crossing
cuts (each now has its comment right above it), and the record figures.
