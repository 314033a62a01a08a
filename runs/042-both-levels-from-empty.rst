Run 42: both levels from an empty build folder
===============================================

Run 42 builds both levels of the current RTL (DR-17 to DR-22) from an empty
build folder on a new machine, from commit ``10df26c``: ``make views-chain``,
then ``make signoff-chain`` beside ``make gds-top``, then ``make signoff-top``
and the own checks (``make check-*``, the targets that ``make own-checks``
runs). The stages are the stages of ``make signoff``, run as separate make
targets so that the partition's sign-off runs beside the top's flow. No
stage was run outside the Makefile, and no database was copied or edited
by hand.

Partition
---------

``make views-chain`` took 88 minutes (22:24 to 23:52 UTC): synthesis and
placement 5 minutes, detailed route 30 minutes (0 violations, 112,965 um),
and one ECO round with no miss. Every figure of the partition equals
run 39's: ``signoff run`` (``make signoff-chain``) gave SIGNOFF PASS with
28 checks passed, ``record`` among them, with setup +67.0 ps at SS, hold
+8.4 ps, 6,242.2 um2 of cells, 36,535 placed cells, 113,161 um of wire,
27.51 mW at TT and 0.38% static IR drop. The flow's final report read setup
+71.0 ps at SS and hold +8.4 ps at FF.

Top
---

``make gds-top`` on the new partition views: synthesis 42,807 cells;
12.3% of the free core area at placement (floorplan check passes); setup
-60.5 ps after the clock tree's repair; 0 overflow at global route; a
detailed route of 19 minutes with 0 violations (471,385 um). The routed
ECO ran four rounds in the Makefile's loop, every one with the steps of
``d496566``, each in 23 to 27 minutes. Figures from each round's own
extraction against the sign-off constraints, without the flat margins:

.. list-table::
   :header-rows: 1

   * - round
     - func SS setup
     - func FF hold
     - shift SS hold
     - slew
   * - before the ECO, with the flat margins
     - -47.5 ps, 9 (``u_chain_7/scan_in[0]``)
     - +0.8 ps
     - -78.2 ps, 85
     - 4
   * - 1
     - -22.2 ps, 16 (``u_ranker/list_beam[926]``)
     - +10.1 ps
     - -0.9 ps, 1
     - 4
   * - 2
     - -44.7 ps, 58 (``u_ranker/list_beam[867]``)
     - +10.3 ps
     - +37.3 ps
     - 0
   * - 3
     - -6.6 ps, 8 (``u_ranker/list_beam[867]``)
     - +10.4 ps
     - +31.5 ps
     - 0
   * - 4
     - +8.3 ps
     - +9.9 ps
     - +31.0 ps
     - 0

Round 1 split 11 scan link nets, buffered 148 partition inputs at their
pins and delayed the clock pins of ``u_chain_3`` and ``u_chain_7`` by one
BUFx4f each (369.7 and 369.5 ps). Each round routes every signal net
again, and the ranker's paths moved by 15 to 40 ps from round to round; the
fourth round left no miss. ``make signoff-top`` (``signoff run`` at
``10df26c``) gave SIGNOFF PASS with 30 checks passed, ``levels``,
``record``, ``drc``, ``lvs``, ``mutants`` and the gate-level simulation
among them: setup +7.8 ps at SS, hold +9.9 ps at FF, core_clk port skew
27.0 ps at SS, 48,846 placed cells, 6,550.3 um2 of cells, 475,395 um of wire,
290.6 mW at TT and 1.92% static IR drop (both estimates, through the banks'
typical-only view), 291,531 cells over both levels.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan (placed and routed partition, routed top)
     - pass; partition 57.7% at placement, 63.3% after routing; top 13.5%
   * - channels
     - pass, 9.83 to 10.26 um
   * - SLVT share
     - pass: 11.5% of the whole design, 20.8% of the top's own cells, 9.9%
       of the partition
   * - scan shift, both levels (12 chains)
     - pass
   * - reset, RTL and netlists
     - pass
   * - clock tree of the partition
     - pass, 196.4 to 239.4 ps, skew 43.1 ps
   * - clocks over both levels
     - pass: core_clk 502.3 to 582.5 ps, skew 80.2 ps; lane clocks 131.5
       to 146.9 ps, skew at most 15.0 ps
   * - Gray buses
     - pass, all 16: write 107.6 ps, spread 8.1 ps; read 116.7 ps, spread
       18.9 ps
   * - flat func FF
     - pass, setup +175.4 ps, hold +8.4 ps
   * - flat shift SS and FF
     - pass, hold +13.8 ps and +8.4 ps
   * - flat func SS
     - **fail**: setup -27.5 ps from ``scan_in[7]`` to the first scan flop
       of ``u_chain_7`` and -1.6 ps into ``u_chain_3``; hold +30.6 ps

The scan links in flat timing
-----------------------------

Read on round 3's database with its extraction (a scratch session of the
top's own timing beside a flat session with the same netlist and SPEF),
the link into ``u_chain_7`` had +8.9 ps in the top's timing and -27.0 ps
flat; the link into ``u_chain_3`` +34.8 and -1.2 ps. Both differ by 36 ps,
in two parts:

- The reference register of the port delays. Flat timing takes the mean
  clock arrival over the registers of both levels, and chose a register of
  ``u_chain_5`` at 582.9 ps; the top alone chose ``u_crossbar`` at
  565.5 ps. The link's launch is 17.4 ps later flat.
- The partition view's setup value at ``scan_in[0]``. The view gives 20.0
  ps (falling data, a scalar). Flat timing reads 206.4 ps of data from the
  pin to the flop's SI (an HB4xp67 and three BUFx2 hold buffers), 185.9 ps of
  clock from the pin to the flop and 15.5 ps of setup, which is 36.0 ps.
  Without the 5% derates the same paths give 16.4 ps. The view writer
  leaves the derates out: a slow view written in a scratch session with
  ``set_timing_derate`` made a no-op while the constraints were read gives
  the same setup and hold values at ``scan_in[0]`` to five places
  (-8.63246, 20.00753, 44.47950, 22.90187 ps). Every check and arc of the
  views is therefore about 5% of its inner path short of what flat timing
  reads.

The ECO's flat margin on ``scan_in`` (25 ps) is smaller than these 36 ps,
and nothing in the ECO acts on it for the links: they are kept out of the
repairs, and a partition's clock pin takes at most one delay buffer,
because one more would put ``u_chain_7``'s latest register over the 600 ps
insertion limit. The link itself takes 244 ps from the port to the pin
through six buffers on M6 and M7.
