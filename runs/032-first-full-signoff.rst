First full sign-off of both levels
==================================

The partition's layout is that of runs 11 and 12 (route, RVT swap ECO and
final stage). The top was rebuilt from synthesis on the views that the
partition's final database gave (``make views-chain``, one corner a
session), through the clock tree with its test_mode buffers, global route
with the settings of run 31, detailed route and GDS, on eight cores
(``make gds-top``). Sign-off ran with ``signoff run`` on each level in
both modes, outside the flow's constraint switch.

Top back end
------------

.. list-table::
   :header-rows: 1

   * - stage
     - run time (min)
     - result
   * - clock tree and repair
     - 3.4
     - setup WNS -34.9 ps, hold WNS +11.4 ps (placement parasitics)
   * - global route
     - 3.7
     - 296 gcells over capacity, 126 of them on M7, kept
   * - detailed route
     - 19.4
     - 15,996 violations after the first pass, then 1,814, 1,315, 25, 1, 1, 0
   * - final report and GDS
     - 2.6
     - merged with the partition's GDS

The balance pass of the top's tree overshot twice (the register group was
padded by 56 ps for a 39 ps gap, then every partition group by 48 ps), so
the groups met at 568 to 572 ps, against 542 ps before the last two passes.

Sign-off results
----------------

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - verdict
     - SIGNOFF OPEN (24 passed, ir and electrical pending)
     - SIGNOFF FAIL (21 passed; levels open on the partition's OPEN)
   * - slack
     - pass: setup +49.5 ps, hold +0.68 ps
     - fail, see below
   * - electrical
     - test_mode slew 538 ps, scan_out without buffers
     - 247 slew misses, 536 ports without buffers
   * - clocks
     - pass
     - clock slew 73 ps at TT on two pins, scan_clk port skew 0.84 ns in shift
   * - ir
     - 0.52% VDD, 0.55% VSS (limit 0.5%)
     - 2.92% VDD, 6.74% VSS (limit 2.5%)
   * - drc, lvs, routing, grid
     - pass
     - pass (drc on 255 of 1,274 windows, 33 minutes)
   * - rtl, equiv
     - pass
     - equiv passes, rtl fails on the reset synchronizers
   * - bench, gatesim, coverage, mutants
     - pass
     - pass (mutant survivors 7 and 30 as before)
   * - power
     - 28.27 mW
     - 295.37 mW, each partition at 28.27 mW (banks estimated)
   * - record
     - row written (``--record``)
     - row written by the second run

The first partition run read the constraints with the flow's switch still
set in the environment, so ``scan_en`` was free and 1,136 endpoints missed
setup from it by up to 210 ps. The Makefile now runs ``signoff`` and the
own checks without that switch, and the second run passed slack.

The top's structure and crossings checks failed on two entries of
``signoff/rxss_top.toml``: five constant bits of ``cfg_rdata`` (31:24 are
zero but for the block identifier's ones) were not listed, and a crossing
entry for the partitions' record outputs matched nothing once the
partition's real views were read. Both were corrected and the two checks
passed in a run of their own (``--only structure,crossings``).

A second whole run of the top with ``--record`` (14 cores, 21 minutes) wrote
its row to ``runs/signoff.csv`` and gave the same figures: 23 checks pass,
structure and crossings among them, and rtl, ir, slack, clocks, electrical
and levels stand open on their pending rows. It ended SIGNOFF FAIL only on
the pending row for the missing record row, which its own record had made
stale, and which is now removed.

Top timing
----------

.. code-block:: text

   fail setup/func/SS: -0.099323 ns, u_bank_7/u_ram/u_macro/rd_out[39] to u_bank_7/rank_entry[42]$_DFFE_PP_/D; 110 of 14074 endpoints miss
   fail hold/func/FF: -0.022375 ns, u_bank_1/rank_entry[33]$_DFFE_PP_/QN to u_bank_1/read_record[33]$_DFFE_PP_/SI; 248 of 14028 endpoints miss
   fail hold/shift/SS: -0.8366 ns, u_crossing/core_command_code[1]$_SDFFCE_PP0P_/QN to u_sweep/dump_go$_SDFF_PP0_/D; 83 of 13532 endpoints miss

The setup miss goes through the banks' typical-only view, so it is an
estimate. The hold misses at FF are scan steps and crossbar inputs that the
skipped repair at global route would have padded. The shift misses run from
cfg_clk registers to core_clk registers, which share scan_clk in shift
through two trees about 0.8 ns apart, and which the functional constraints
leave without a hold check.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func SS
     - setup -99.3 ps, hold -22.9 ps
   * - flat timing, func FF
     - setup +159.3 ps, hold -35.1 ps (u_sweep alignment strobes into u_chain_6)
   * - flat timing, shift SS / FF
     - hold -828.6 ps / -618.6 ps
   * - core_clk over both levels, SS
     - 483.0 to 648.3 ps, skew 165.3 ps (limits 600 and 100): FAIL
   * - lane_rclk over both levels, SS
     - 127.5 to 147.5 ps, skew 20.0 ps at most: PASS
   * - partition core_clk, SS (placement parasitics)
     - 157.1 to 216.1 ps, skew 59.1 ps
   * - Gray buses, routed partition
     - write 132.1 ps and 10.7 ps spread, read 113.9 ps and 18.2 ps: PASS

The partitions of the south row (u_chain_4 to u_chain_6) see core_clk about
80 ps after those of the north row. The top's tree was balanced on placement
parasitics by groups that each hold a north and a south partition, and the
four groups then differed by under 2 ps, so a difference between the rows
was not seen.
