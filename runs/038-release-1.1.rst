Run 38: release 1.1
===================

Run 38 is the release run of 1.1. It builds both levels from commit
``89a0008`` in a clean clone with an empty build folder, placed beside the
locked limits so that the lock check applies. The clone was not changed
while ``make signoff`` ran. The commits after run 37 change only the
partition's clock tree check (it reads the sign-off SPEF), the layout
pictures and the hand-off views, none of which is an input of a layout.

Steps
-----

#. ``make signoff`` in the clone, started at 21:21 and ended with exit 0 after
   260 minutes (``real 260m29s``).
#. ``make handoff`` on the same databases.
#. ``signoff run --record`` at both levels on the same databases, side by
   side (``-j 4`` and ``-j 8``), from 01:43 to 02:19. The top's record moved
   from run 36's figures to this run's (setup 9.851 ps, wire length
   485,382 um, cell area 6,495.8 um2); the partition's did not change.
#. ``signoff run --release`` at both levels: not run. The RTL changed
   afterwards to fix DR-17 to DR-21 (run 39), so 1.1 was not released.

Verdicts
--------

From ``make signoff``::

    SIGNOFF PASS rxss_chain: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxss_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From ``signoff run --record``::

    SIGNOFF PASS rxss_chain: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxss_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passes at both levels (2 of 2 files equal the locked ones),
which is the one check more than in run 37, where the clone had no locked
limits beside it.

Own checks, from the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset, RTL and netlists
     - PASS at both levels (3 and 4 cases each)
   * - scan shift
     - PASS, 4 partition chains and 12 top chains
   * - floorplan
     - PASS; partition 57.4% of the free core area at placement (at most
       58%), 63.0% after routing without fillers
   * - partition clock tree, sign-off SPEF at SS
     - PASS, core_clk 196.0 to 249.7 ps (limit 250), skew 53.7 ps;
       lane_rclk 127.3 to 143.5 ps, skew 16.1 ps
   * - clocks over both levels
     - PASS, core_clk 483.1 to 557.6 ps, skew 74.5 ps; lane_rclk at most
       144.7 ps, skew at most 16.7 ps
   * - Gray buses
     - PASS, 16 buses within 800 ps and 200 ps
   * - SLVT share
     - PASS, 10.6% of the partition, 20.9% of the top's own cells
   * - channels
     - PASS, 6 channels
   * - flat timing, func
     - PASS, SS setup +13.2 ps, FF hold +8.0 ps
   * - flat timing, shift
     - PASS, SS hold +20.3 ps, FF hold +8.0 ps

The Gray bus check rewrites ``doc/gray_buses.rst`` from the run, so the
clone's tree held that one changed file once ``make signoff`` had ended. The
report's text differs from run 37's only in the commits that it names.

Against run 37
--------------

The partition's routed and final databases are byte-identical to run 37's.
The top's databases equal run 37's up to clock tree synthesis. From global
route on the files differ in bytes, but every stage log and every figure
that the routed ECO prints is the same, and so are the sign-off figures
below.

.. list-table::
   :header-rows: 1

   * - figure
     - run 37
     - run 38
   * - partition setup, hold
     - +34.4 ps, +8.0 ps
     - +34.4 ps, +8.0 ps
   * - partition power
     - 27.43 mW
     - 27.43 mW
   * - top setup, hold
     - +9.9 ps, +10.7 ps
     - +9.9 ps, +10.7 ps
   * - top wire length, cell area
     - 485,380 um, 6,495.8 um2
     - 485,380 um, 6,495.8 um2
   * - top power (banks estimated)
     - 290.0 mW
     - 290.0 mW
   * - top ECO rounds and added cells
     - 3, 78 then 2 then 0 misses
     - 3, 78 then 2 then 0 misses
   * - flat func SS setup, FF hold
     - +13.2 ps, +8.0 ps
     - +13.2 ps, +8.0 ps
   * - flat shift SS hold, FF hold
     - +20.3 ps, +8.0 ps
     - +20.3 ps, +8.0 ps
   * - core_clk inside the partition (SS)
     - 157.6 to 215.9 ps, placement estimate
     - 196.0 to 249.7 ps, sign-off SPEF

Hand-off
--------

``make handoff`` ran on the same databases in 14.5 minutes
(``HANDOFF_THREADS=3``) and ended with ``handoff-check: PASS``: 28 views
present and as listed, the abstracts, Liberty, netlists and SPEF read in
OpenROAD and OpenSTA, the Liberty pin limits on 115 and 75 partition pins
and 608 and 79 top pins, the eight stand-alone constraint files each within
0.05 ps of the original constraints on every figure (588 for the partition,
2,574 for the top), and the partition placed eight times in the top's GDS.
The manifest names the commit ``89a0008-dirty``, because the Gray bus report
in the tree had been rewritten by the run. Its listing (file, level, view,
corner or mode, first 16 digits of the SHA-256)::

   rxss_chain.gds,rxss_chain,GDS,,e4705fe836aef8ea
   rxss_chain_slow.spef,rxss_chain,SPEF,SS,15fa0f5de442b0fb
   rxss_chain_fast.spef,rxss_chain,SPEF,FF,15fa0f5de442b0fb
   rxss_chain_typical.spef,rxss_chain,SPEF,TT,15fa0f5de442b0fb
   rxss_chain_func.sdc,rxss_chain,SDC for sign-off,func,e2eeb9086308d6fc
   rxss_chain_shift.sdc,rxss_chain,SDC for sign-off,shift,f41452f0f97313f2
   /opt/signoff/sdc.tcl,rxss_chain,SDC source,func shift,b2911811c04aff11
   rxss_top.gds,rxss_top,GDS,,29435ce09aeb3178
   rxss_top_slow.spef,rxss_top,SPEF,SS,bcf44ab9fbd64617
   rxss_top_fast.spef,rxss_top,SPEF,FF,bcf44ab9fbd64617
   rxss_top_typical.spef,rxss_top,SPEF,TT,bcf44ab9fbd64617
   rxss_top_func.sdc,rxss_top,SDC for sign-off,func,de5f16681b8cfdcd
   rxss_top_shift.sdc,rxss_top,SDC for sign-off,shift,79398cb536b5e860
   /opt/signoff/sdc.tcl,rxss_top,SDC source,func shift,b2911811c04aff11
   rxss_chain_slow.lib,rxss_chain,Liberty,SS,db4d757b76eddd19
   rxss_chain_fast.lib,rxss_chain,Liberty,FF,e897a42485482a2e
   rxss_chain.lef,rxss_chain,LEF,,9f2d21b21eb85246
   rxss_chain.v,rxss_chain,Verilog,,942bc786234adda2
   rxss_top_slow.lib,rxss_top,Liberty,SS,bfcd603d85e1c0d0
   rxss_top_fast.lib,rxss_top,Liberty,FF,c93ebc0d61abe20f
   rxss_top.lef,rxss_top,LEF,,95e0efbe49c6c974
   rxss_top.v,rxss_top,Verilog,,8e7eb7b5a9020afa
   rxss_chain_func_slow.sdc,rxss_chain,SDC stand-alone,func SS,8010a98a2399f324
   rxss_chain_func_fast.sdc,rxss_chain,SDC stand-alone,func FF,010101ec2ff4d03e
   rxss_chain_shift_slow.sdc,rxss_chain,SDC stand-alone,shift SS,80b4112f87495cc9
   rxss_chain_shift_fast.sdc,rxss_chain,SDC stand-alone,shift FF,dd9acfd71417605d
   rxss_top_func_slow.sdc,rxss_top,SDC stand-alone,func SS,2397b54fb4e0bd9a
   rxss_top_func_fast.sdc,rxss_top,SDC stand-alone,func FF,30ec0e7378d46835
   rxss_top_shift_slow.sdc,rxss_top,SDC stand-alone,shift SS,bf999d8cd048399d
   rxss_top_shift_fast.sdc,rxss_top,SDC stand-alone,shift FF,1caa500c39fb7828
