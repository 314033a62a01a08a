Run 36: both levels rebuilt for the release misses
===================================================

Both levels were rebuilt in this repository's build folder on the fixes
below, each read from the release run's reports (``runs/035-release.rst``)
and judged first on a copy of the release top before the real run.

Causes and fixes
----------------

Synchronizer second stage (rtl check at the top).
  ``sync_cell`` fed its second stage from the first stage's QN, so the cell
  named ``stage2`` held the inverse of the RTL's ``stage2``. The output was
  right (the second stage's QN), but the rtl check read 164 register next
  states and 23 partition inputs behind the status synchronizers as
  different. Both stages are now read through inverters, as the reset
  synchronizer's are since run 35 (``flow/asap7_wrappers.v``).

Partition slews.
  The partition's repair at global route had no margin and the partition no
  routed repair; 36 pins read up to 335.3 ps at SS in the release run. The
  partition's global route now repairs to 20% slew and capacitance margins,
  as the top's does, and the routed ECO of the top (``flow/route_eco.tcl``,
  formerly the top's own script) now runs at both levels. With the margins,
  the routed partition still had 46 pins over the limit on the ECO's own
  extraction; the ECO repaired them.

Partition ECO routing (DRT-1231).
  The incremental detailed route of the partition's ECO stopped in its
  second pass three times on one pin, ``SE`` of
  ``u_correlator/component[0].nb4_line[137]``, whose net the ECO had not
  touched: first with only the changed nets rerouted, then with the nets of
  every cell within 2 um (later 6 um) of a changed cell, and then with new
  cells padded by a site. The partition's ECO now destroys every signal wire
  and routes the whole partition again from a new global route, as the
  flow's route did on the same cells (34 minutes for the ECO in all). The top's ECO keeps the
  incremental route, with the neighbour nets and the padding, and falls back
  to the same full route on DRT-1231.

Top clock tree at bank 4 (port skew, core_clk skew over both levels).
  The late registers of the top (540 to 572 ps at SS, against 474 to 530 ps
  for the rest) all hung below ``clkbuf_3_4_0_core_clk_registers``. That
  buffer stood east of bank 4 and its four loads west of it; the bank blocks
  M1 to M4, and its net was extracted at 2.7 kOhm and 22.5 fF in the release
  run (3.0 kOhm, 20.1 fF in run 34), against 0.7 to 0.9 kOhm and 3.6 fF for
  its siblings, with 33 ps of wire delay. The tree stage now moves every
  register tree buffer that stands on the far side of a bank from all its
  loads to their side, before it balances (13 buffers on the release
  placement). On a copy of the release top, routed with this change and
  extracted, the top's registers spanned 504 to 548 ps at SS without derate
  (release: 474 to 572 ps).

Partition clock pins (core_clk skew over both levels).
  The tree stage balances the partition pins on placement parasitics, and
  routed they spread again (release: 285.4 to 314.1 ps at SS). The top's ECO
  now gives each quarter tap and each partition tap the LVT or RVT twin of
  its SLVT buffer where that brings the pin nearer the latest one, in the same
  footprint so that no wire moves, and only while the setup slack of the
  paths launched from the partitions below stays at its value before or at
  5 ps, whichever is lower: ``scan_out[7]``, launched in ``u_chain_7``, had
  -8.8 ps once that partition's pin moved 20 ps later on the copy.

Flat timing at the top's ports.
  Port delays count from the register nearest the mean clock arrival. At the
  top alone that mean is the top's registers'; in flat timing the
  partitions' registers take part, so the reference moves. The flat check
  read func setup -7.2 ps at SS from ``scan_in[7]`` where the top read +2.7 ps,
  and shift hold -21.9 ps at SS on 22 D pins of ``u_registers`` from the
  register port (``cfg_addr``, ``cfg_wdata``), which the top met. The top's
  ECO repairs those ports to 15 ps more setup (``scan_in``, func) and 30 ps
  more hold (register port, shift); its final figures are read without these
  margins.

Partition
---------

The partition was built by ``make views-chain`` at ``89a7f78`` (synthesis
32,563 cells, 36,545 placed). Global route met setup by 0.1 ps and hold by
10.0 ps at its margins, and detailed route left no violation.

.. code-block:: text

   eco: before func  SS setup worst    35.3 ps,    0 endpoints failing
   eco: before func  FF hold  worst     0.7 ps,    0 endpoints failing
   eco: before func  max slew 46 pins, max capacitance 0 pins over the Liberty limits
   eco: 195 cells new or resized, 195 of them new
   eco: detailed route stopped (DRT-1231 in every earlier ECO of the partition); every signal net routed again, 33279 wires destroyed
   eco: detailed route left 0 violations
   eco: after  func  SS setup worst    32.7 ps,    0 endpoints failing
   eco: after  func  FF hold  worst     8.0 ps,    0 endpoints failing
   eco: after  func  max slew 0 pins, max capacitance 0 pins over the Liberty limits
   eco: 0 misses left

``signoff run signoff/rxss_chain.toml --record``: SIGNOFF PASS, 27 checks
passed. An earlier run of the same layout, stopped after its first checks,
had failed electrical only because the partition's slew row in
``signoff/pending`` had nothing left to cover; the row was removed. Setup +34.4 ps at SS, hold +8.0 ps at FF, IR drop 0.378% (limit
0.5%), 27.43 mW, no slew over 320 ps. Own checks on this layout: reset
(RTL and netlist), scan shift (4 chains), floorplan, and core_clk inside the
partition 157.6 to 215.9 ps (skew 58.3 ps, placement estimate; limit 250 ps)
pass.

Top
---

The top was built by ``make gds-top`` at ``89a7f78`` on the partition's new
views (synthesis 42,890 cells, 48,072 placed). The tree stage moved 11
register tree buffers to the side of their loads at banks 1, 2, 4 and 5,
and balanced both levels on placement parasitics to 494.8 to 548.3 ps at
SS. Detailed route left no violation. The routed ECO took two rounds:

.. code-block:: text

   eco: clock quarter core_clk_quarter_3 R   for u_chain_7, u_chain_3
   eco: clock pin u_chain_3   305.1 ps, tap L    325.0 ps
   eco: clock pin u_chain_7   305.1 ps, tap L    324.8 ps
   eco: before func  SS setup worst   -24.4 ps,   40 endpoints failing, worst at u_ranker/fetched[53]$_DFFE_PP_/D
   eco: before shift SS hold  worst   -98.2 ps,   87 endpoints failing, worst at u_registers/cfg_rdata[15]$_SDFF_PP0_/D
   eco: 99 cells new or resized, 88 of them new
   eco: after  func  SS setup worst    -1.4 ps,    1 endpoints failing, worst at scan_out[6]
   (round 2)
   eco: clock pin u_chain_1   322.9 ps, tap L    328.5 ps
   eco: clock pin u_chain_5   325.3 ps, tap L    331.0 ps
   eco: repair func  SS setup worst     4.8 ps,    0 endpoints failing
   eco: 3 cells new or resized, 0 of them new
   eco: after  func  SS setup worst     3.8 ps,    0 endpoints failing
   eco: after  func  FF hold  worst    10.7 ps,    0 endpoints failing
   eco: 0 misses left

The before figures of each round include the ECO's flat margins; the after
figures do not. Each round balances the partition pins afresh toward the
latest one, so the second round moved two more taps (the target had risen
with the first round's swaps).

``signoff run signoff/rxss_top.toml --record``: SIGNOFF PASS, 29 checks
passed. The rows of the top's slew, clocks and rtl misses were taken out of
``signoff/pending`` before the run.

.. list-table::
   :header-rows: 1

   * - figure
     - release run (35)
     - run 36
   * - setup at SS / hold, worst of modes and corners
     - +2.7 / +10.4 ps
     - +4.1 / +10.7 ps
   * - slews over 320 ps at SS
     - 1 (330.1 ps)
     - 0
   * - core_clk port skew at SS (limit 50 ps)
     - 52.8 ps
     - 7.9 ps
   * - rtl check
     - 164 next states, 23 partition inputs differ
     - pass
   * - IR drop VDD / VSS (limit 2.5%)
     - 1.91% / 1.85%
     - 1.92% / 1.86%
   * - power, workload at TT (banks estimated)
     - 289.1 mW
     - 290.0 mW (banks 274.0 mW)
   * - drc, route violations
     - 0, 0
     - 0, 0

Own checks on both levels
-------------------------

Run on the two sign-off runs' layouts and parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - release run (35)
     - run 36
   * - core_clk over both levels at SS (limits 600 ps, 100 ps)
     - 460.6 to 572.2 ps, skew 111.6 ps, FAIL
     - 478.8 to 551.4 ps, skew 72.6 ps, PASS
   * - lane_rclk over both levels
     - 129.5 to 145.4 ps, 15.9 ps
     - 127.8 to 144.7 ps, at most 16.7 ps, PASS
   * - Gray buses, 16 (800 ps, 200 ps)
     - write 146.3 / 17.8 ps, read 121.6 / 20.9 ps
     - write 113.1 / 11.9 ps, read 120.5 / 21.3 ps, PASS
   * - flat timing, func SS setup
     - -7.2 ps (``scan_in[7]``)
     - -16.5 ps (``scan_in[6]``), -4.2 ps (``scan_in[7]``), FAIL
   * - flat timing, shift hold SS / FF
     - -21.9 ps / -8.7 ps
     - +21.6 ps / -28.2 ps on 17 endpoints (``scan_in[0]`` into ``u_chain_0``;
       first scan flops of three top chains, -24.0 to -21.5 ps; 12 D pins in
       ``u_link``, -12.6 to -1.8 ps), FAIL
   * - flat timing, func FF
     - setup +167.6, hold +2.9 ps
     - setup +168.4, hold +8.0 ps, PASS
   * - reset, RTL and netlists of both levels
     - PASS
     - PASS
   * - scan shift, 4 + 12 chains
     - PASS
     - PASS
   * - SLVT share (32%)
     - 12.0%
     - 12.0% (top's own cells 21.0%, partition 10.6%), PASS
   * - channels (12 um)
     - 9.83 to 10.26 um
     - 9.83 to 10.26 um, PASS
   * - floorplan, both levels
     - failed on its own trace (fixed at ``7576f5c``)
     - PASS

Flat timing stays open. The shift hold at SS on the register port passed
with the ECO's 30 ps margin (+21.6 ps, from -21.9 ps). The scan input paths
did not: the ECO's 15 ps setup margin on ``scan_in`` was short of what flat
timing reads, and ``u_chain_6`` kept its SLVT tap, since a later clock there
cost ``scan_out[6]`` its setup at the top. In flat timing the path from
``scan_in[6]`` reaches the partition pin through a BUFx2 (121.1 ps) and the
partition's first hold buffer takes 97.0 ps on that slow transition; the
partition view reads that edge better. The next step is a transition limit
at the partitions' ``scan_in`` pins in the top's ECO, with its margins set
from these figures.
