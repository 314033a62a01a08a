Top global route on the routed partition's views
================================================

The top was rebuilt on views of the routed partition for the first time
(written from its global-route database for these trials, then from its
final database). The global router did not finish without overflow.

Whole-layer abstract
--------------------

The first abstract blocked every layer that the partition uses over its
whole area, M1 to M6. The top's horizontal routes then had only the spine,
about 58 um high, and M7 over the partitions is vertical. After the 30
extra iterations of the stock settings (33 minutes on six cores) the
overflow was still 77 gcells, and a sample of the reports at iteration 25
put most of the horizontal overflow in the middle of the spine, where the
crossbar, the ranker and the result link meet:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:bank_record\[273\] net:u_crossbar/_01375_ net:u_link/net6725 ...
       comment: capacity:6 usage:7 overflow:1
       bbox = (214.8900, 112.2900) - (215.4600, 112.8600) on Layer -

M6 over partitions
------------------

The routed partition uses M6 for its supply straps (0.672 um of every
5.4 um) and 437 um of signal wire. ``flow/rxss_chain/views.tcl`` now writes
the abstract with M1 to M5 blocked whole and M6 as drawn, so the top has
87% of the M6 tracks over the partitions for horizontal routes. The
overflow report at iteration 10 was half the size of the first abstract's
(45,908 bytes against 94,514, with 195 entries), and at iteration 15, 160
of its 182 entries were gcells with no vertical capacity at all:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:net6933
       comment: capacity:0 usage:1 overflow:1
       bbox = (248.5200, 88.3500) - (249.0900, 88.9200) on Layer -

These gcells lie along the partition edges that face the spine, where the
partitions' pins are. A pin is an M5 shape at the partition's edge, inside
its M5 blockage, and where a top M7 strap crosses the edge neither vertical
layer has a free track in that gcell, so the global router counts every pin
there as one over capacity. The detailed router reaches such a pin on M5
from the spine side of the edge. The final overflow after 30 iterations was
still 77 (74 of it on M7), so iterating does not remove it.

The top's global route now stops after five iterations and keeps the
overflow (``-allow_congestion``, in ``ROUTE_SETTINGS_rxss_top`` in the
Makefile). On the trial views that left 301 gcells, 130 of them on M7.

test_mode
---------

The first sign-off run of the partition found test_mode driving 49 clock
gate and clock mux select pins over one wire, at up to 538 ps of slew
against the Liberty limit of 320 ps. The flow does not buffer a port under
case analysis, nor repair its net. The top had the same net across the die
with 16 loads. The top's flow now buffers it after the clock tree
(``flow/rxss_top/cts_repair.tcl``) with a port buffer and one buffer for
each of eight groups of loads. The partition gets the same buffers, and a
buffer at each scan output, in its ECO stage.
