RXSS integration notes
======================

``rxss_top`` is delivered as a hard macro with its own supply mesh on M8 and
M9. This note tells you what the chip must provide around it. The ports are
listed in the RXSS interface description and the behaviour in the RXSS
specification.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - file
   * - RTL
     - hand-written
     - ``rtl/*.sv``, with ``rtl/rxss_pkg.sv`` read first
   * - netlist
     - the flow
     - ``build/rxss_top/results/asap7/rxss_top/base/6_final.v``
   * - GDS
     - the flow
     - ``build/rxss_top/results/asap7/rxss_top/base/6_final.gds``
   * - SDC
     - hand-written
     - ``constraints/rxss_top_func.sdc`` and ``constraints/rxss_top_shift.sdc``
   * - partition views
     - the flow
     - ``build/rxss_chain/views/`` (LEF, and Liberty for the slow, fast and
       typical corners, each written in a session of its own)

The SDC is written in ps and fF, as ASAP7's Liberty is, and sources the
sign-off command's ``sdc.tcl`` for ``at_mean_arrival``. The metric banks use
the platform's ``fakeram_256x64``, whose Liberty is typical only, so every
figure that depends on the banks is an estimate.

Clocks
------

``core_clk`` must come from the node PLL at 1.0 GHz and enter on the east
edge just south of the PLL keep-out. The keep-out (the northeast corner of
the macro) must hold nothing of the chip's either: no cells and no routing on
any layer. Each ``lane_rclk[i]`` comes from chain i's PHY, over its
partition, and must share the PLL's reference. Its phase is free and may
drift. ``cfg_clk`` is asynchronous to all of them. ``scan_clk`` is used only
in shift.

Resets
------

Each reset is asserted asynchronously and released inside the block through
a synchronizer, so you can drive it from any domain. Hold each reset for at
least 60 ns with every clock running. At power-up assert all of them
together for at least 60 ns, because the command crossing initializes only
while both its domains are in reset.

Test
----

In shift, drive ``test_mode`` and ``scan_en`` high and clock ``scan_clk``.
The twelve chains begin and end on core registers, so the scan ports need
no lockup latch outside the block. Chains 0 to 7 run through the four chains
of partition i, and chains 8 to 11 through the top's own registers. The
reset synchronizers' own stages are not in a chain, because the kit has no
scan flop with an asynchronous reset, and they pass their raw reset while
``test_mode`` is high.

Known limits
------------

The beam report's latency of 2,200 cycles holds only while nothing else is on
the result link, which is why a dump is refused while a sweep runs. A lane
must not idle for two or more clocks in a row inside a field, since that can
drop its chain from the field (see the specification's lane word format).
