Partition detailed route, ECO and GDS
=====================================

``rxss_chain`` was taken from the global-route database of the previous
record to ``6_final.gds`` on eight cores (``make route-chain``). The
detailed router is now stopped after ten iterations
(``DETAILED_ROUTE_END_ITERATION``), so that a run with a few stubborn
violations still writes its database for the ECO stage. This run needed
eight.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - run time (min)
   * - 0
     - 11,942
     - 11.6
   * - 1
     - 1,187
     - 14.1
   * - 2
     - 754
     - 10.9
   * - 3
     - 73
     - 9.2
   * - 4 (guides)
     - 23
     - 8.3
   * - 5 (guides)
     - 5
     - 2.9
   * - 6 (guides)
     - 5
     - 0
   * - 7 (stubborn tiles)
     - 0
     - 19.1

The whole stage took 82 minutes with pin access, at a peak of 15.6 GB.
Iterations 4 and 7 ran on one to six threads for most of their time, which
is why a few violations cost as much as the first pass. The routed
partition has 114,247 um of signal wire and 325,336 vias, and nothing on
M6 beyond 437 um of signal wire and the supply straps.

Shift hold and the ECO
----------------------

A sign-off timing run on the routed database before the ECO (``signoff
run --only parasitics,slack`` on ``5_route.odb``) passed every mode and
corner except shift hold:

.. code-block:: text

   fail hold/shift/TT: -0.001276 ns, u_elastic/write_overflow$_SDFFE_PP0P_/QN to u_elastic/u_overflow_sync/stage1/D
   fail hold/shift/FF: -0.00881 ns, same path; 5 of 21161 endpoints miss, by 0.03379 ns in all

The five endpoints are the first stages of the four write Gray pointer
synchronizers and of the overflow synchronizer. In shift both ends run on
``scan_clk``, and the core tree reaches the first stage about 35 ps after
the lane tree reaches the write pointer, while the data path is a flop and
an inverter (40 ps at FF). The functional constraints give these crossings
no hold check, so the flow never repaired them.

``flow/rxss_chain/eco.tcl`` swaps the five first stages and their five
launching flops from SDFHx1 LVT to SDFHx1 RVT. The RVT cell has the same
layout apart from its implant, so no wire moves and no routing step runs.
A trial on the sign-off parasitics at FF in shift, with four of the five
launching flops swapped, took the worst of the five from -8.8 ps to -2.9 ps
(the fifth launching flop is the binary pointer's top bit, which synthesis
shares with the Gray pointer's); the sign-off run after the ECO has no
shift hold miss.

A first ECO that padded every endpoint within 10 ps of a hold miss with
buffers and rerouted in the same session was stopped: OpenROAD's own
extraction of the routed partition read 73 shift and 169 functional hold
misses at FF, down to -22 ps, where the sign-off extraction reads five,
and the detailed router in that session routed every net again from its
guides (292,078 violations at 30% of the first pass). Hold figures from the
flow's extraction are therefore not used for decisions.

Final report
------------

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - final (flow extraction)
   * - setup WNS SS / FF (ps)
     - 18.6 / 169.4
     - 58.0 / 194.9
   * - hold WNS SS / FF (ps)
     - 13.4 / 9.5
     - 3.6 / 0.7
   * - cells
     - 41,961
     - 41,961

The core clock pin of the routed partition reads 182.7 to 226.2 ps of
clock tree path (rising, SS) and 4.65 fF in its Liberty view.

Buffers for test_mode and the scan outputs
------------------------------------------

The first full sign-off run of this layout failed ``electrical`` on two
counts that the flow leaves behind. The test_mode port drives the select
pins of 40 clock gates, two clock muxes and the test multiplexers of both
reset synchronizers over one unbuffered net, at up to 538 ps of slew at SS
against the Liberty limit of 320 ps, because the flow neither buffers a port
under case analysis nor repairs its net. The four scan outputs are driven
straight by the last flop of each chain, since the chains are stitched after
the flow has buffered the ports.

An ECO that added a port buffer and three group buffers on test_mode and a
buffer at each scan output, and routed only the changed nets, was run twice.
Both runs stopped at the end of the router's first pass, on a pin that the
ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_elastic/storage\[1\]\[30\]$_DFFE_PP_/SE does not have access point

The second run padded the new buffers by a site and also rerouted the 120
nets of their row neighbours, with the same result. Each run cost about 25
minutes, so the buffers are not in this layout, and both misses stand open.
The routed database of the ECO is the swap alone. An ECO session must not
extract parasitics before it routes, because extraction drops the router's
patches. The first ECO did, and its router saw 292,078 violations at 30% of
its first pass, against 250 to 640 in the two runs without extraction.
