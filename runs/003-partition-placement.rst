Partition placement
===================

``rxss_chain`` was placed in a die of 94.2 x 94.2 um (core 91.9 x 91.9 um),
sized from the synthesized area at 58%. The scan swap added about 765 um2, so
the placed utilization is 67.5% of the core before the clock tree and hold
buffers. Lane pins are on the north edge and spine pins on the south edge,
with ``core_clk`` at the centre of the south edge. The placer put lane
capture and the elastic buffer along the lane edge, the correlator in the
middle and the energy unit at the spine edge without a region.

Setup at SS with ideal clocks is met: the worst core path has +122.8 ps,
from ``u_energy/component[3][5]`` to ``u_energy/low_square[3][14]`` (the
squaring stage, about 19 levels). Lane paths have +964 ps and the Gray
pointer buses at least +665 ps against their 800 ps bound. In ``shift`` the
worst path has +2,291 ps. SLVT cells are 10.8%.

Scan has four chains of 2,640, 2,639, 2,639 and 2,639 flops. The 602 lane
flops sit in the middle of chain 0 between two ``DLLx1`` lockup latches, and
every chain begins and ends on a ``core_clk`` register. The four stages of
the two reset synchronizers are not in a chain, because the kit has no scan
flop with an asynchronous reset.

The floorplan check, extended to supply connections, then found 1,444 supply
pins without a net: the buffers that placement repair adds are not joined to
VDD and VSS. A ``global_connect`` after detailed placement
(``flow/supply_connect.tcl``) fixed it, and the check passes on the result.

.. code-block:: text

   FAIL  supply_connections     1444 supply pins without a net place1732/VDD ...
   PASS  supply_connections     0 supply pins without a net
