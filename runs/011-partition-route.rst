Partition route to GDS
======================

This is the first run of ``rxss_chain`` from the placed database to
``6_final.gds``, with the clock tree of the previous record, on eight cores
(``make route-chain``). Timing in the flow uses the functional constraints
with ``scan_en`` free, at SS and FF together, so that the scan steps get
their hold repair. The scan enable has no setup check in the flow, because
both sign-off modes hold it constant.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - setup WNS SS / FF (ps)
     - hold WNS SS / FF (ps)
     - cells
     - utilization
   * - placement
     - 3 min
     - 
     - 
     - 33,416
     - 67%
   * - clock tree and repair
     - 1.5 min
     - 27.9 / 178.0
     - 10.2 / 10.0
     - 41,457
     - 77%
   * - global route and repair
     - 5.6 min
     - 25.0 / 169.4
     - 13.7 / 9.5
     - 41,961
     - 78%

Hold repair after the tree added 6,177 buffers and global route 501 more.
No total negative slack was left at either corner after either repair.
Global routing had no overflow, with M2 at 40% and M3 at 29% of its
resources:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              178767         71276           39.87%             0 /  0 /  0
   M3              306082         87433           28.57%             0 /  0 /  0
   M4              234533         26381           11.25%             0 /  0 /  0
   Total          1089489        200200           18.38%             0 /  0 /  0

Detailed routing took 13 minutes for its first pass on eight cores, which
left 11,942 violations, then 1,187, 754, 73, 23, 5 and 5 after the following
iterations. The next one, on stubborn tiles, was at 2 violations after 14
minutes when the run was stopped, so there is no routed timing, final cell
count or GDS from this run. ``make route-chain`` starts again from the
global-route database. The long first pass matches
the 78% utilization that the hold buffers left.

Both modes, one corner a session
--------------------------------

The flow times the shift steps at the 1 ns core period, not in the shift
mode. A separate session for each mode and corner after the tree, with
placement parasitics, gave:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func
     - SS
     - 25.3
     - 11.0
     - 0
   * - func
     - FF
     - 176.6
     - 7.4
     - 0
   * - shift
     - SS
     - 2229.0
     - 3.1
     - 0
   * - shift
     - FF
     - 2290.2
     - -12.2
     - -49.4

The shift misses are on the D pins of the first synchronizer stages (for
example ``u_elastic/u_overflow_sync/stage1/D``). In the functional
constraints those paths cross between the lane and core clocks and have no
hold check, so the flow leaves them alone. In shift both clocks are
``scan_clk``, and the D pin is still checked although the scan multiplexer
selects SI.
