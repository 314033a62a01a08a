Top rebuilt on the 102 um partitions
====================================

``rxss_top`` was rebuilt from synthesis on the views of the rebuilt
partition (run 13), with the RTL change that registers the bank read data
(DR-15), to remove the misses of run 32 at their cause.

Global route without overflow
-----------------------------

Run 31 kept 296 gcells of overflow, and the repair after global route was
left out. Most of it lay in the gcells of the partitions' spine-edge pins,
where the pins sat inside the abstract's whole-layer M5 blockage and a top
M7 strap took the only other vertical layer. The abstract now gives M5 as
drawn in the 1.08 um band along the spine edge, the partition's core margin,
which holds only its pins, its straps and the wires into the pins
(``flow/rxss_chain/top_lef.tcl``).

A first trial on this abstract, at the platform's flat adjustment of 0.25,
still ran all 30 extra iterations. A three-iteration global route of its
clock tree database read the overflow by layer:

.. code-block:: text

   adjustment 0.25 on M2 to M7
   M2  87   M4  111   M6  172   M7  92       total 462
   adjustment 0.25 on M2 and M3, 0.10 on M4 to M7
   M2   5   M4    4   M6   78   M7  18       total 105

The vertical overflow at the pins was gone. The rest was horizontal, one
track over in each gcell, in the middle of the spine where the crossbar,
the ranker and the result link meet. The top now takes 0.25 off M2 and M3,
0.10 off M4 and M5 and 0.05 off M6 and M7 (``flow/rxss_top/global_route.tcl``,
read before global route and not at the floorplan, where the placer would
read it too). With the stock 30 iterations the route ended without
overflow, and the flow's repair after global route runs again.

Detailed route stopped at the bank pins
---------------------------------------

The first detailed route of this layout stopped in its first pass:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_118_core_clk_registers in worker of routeBox ( 151620 151620 ) ( 155610 155610 ).

The net reaches ``u_bank_2``'s clock pin, an M4 shape 0.34 um below the
bank's northwest corner, and flops stood 0.39 um above the bank because the
macro row halo had been cut from 1 um to 0.27 um in y (to leave rows for the
lane buffers). The halo went back to 1 um, and the core now reaches to
0.27 um of the north and south die edges, which keeps rows for the lane
buffers outside it. The second run stopped the same way, now on 19 nets,
every one of them a pin on the west edge of banks 0 to 2, whose pipelines
the placer puts east of the bank, so that these nets cross the bank:

.. code-block:: text

   Failed to find a path between pin u_bank_0/u_ram/u_macro/rd_out[1] and source aps:
   ( 462 320 5 ) (Idx) / ( 43890 113232 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_bank_0/ram_read_data\[1\] in worker of routeBox ( 39900 111720 ) ( 43890 115710 ).

Run 32 routed the same placement of the bank pipelines. A first pass of the
detailed router on this layout's clock tree database, with the platform's
flat 0.25 adjustment as in run 32, failed on the same nets, so the global
route settings were not the cause. The grid of this run had M7 at 0.288 um
every 5.4 um, with an M7 pair and its via arrays 0.7 um inside the pin edge
of bank 0, where run 32's grid had none. M7 and M5 went back to run 32's
pitch, and banks 0 to 2, whose pipelines lie east of them, were mirrored so
that their pins face east. A first pass with run 32's M7 on the same
database still failed, and so did the next full run, now at the mirrored
banks' east edges:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_bank_0/ram_read_data\[1\] in worker of routeBox ( 55860 111720 ) ( 59850 115710 ).

The cause was the banks' height on the die. The layout snapped it to
0.54 um (two rows), which put the banks at y = 112.86 um, 0.012 um off the
M4 track grid of 0.048 um, and every bank pin is an M4 shape 0.024 um tall.
In run 32 the same rule had put them at 105.84 um, on the grid by chance.
The banks' y is now snapped to 2.16 um, a multiple of both.

The run that followed (the banks on the track grid) routed globally without
overflow, and the detailed router ended after its 20 iterations with 59
violations in 32 minutes. Every one of them lies within 0.2 um of the spine
edge of the south partitions (y = 103.52 um): M3 to M5 spacing to the
partitions, and five shorts between VDD and signal nets on M5. The top grid
runs to the partitions' edges there (its macro halo is 0 in y, which the
lane strips on the other edges needed), and nothing of the kind happened at
the north partitions. A 1 um halo on the spine edges alone is the next
change, and it needs a new top run.

Sign-off
--------

``signoff run`` of this layout (the verdict is in ``runs/signoff.csv`` only
for the partition; the top's run was not recorded):

.. list-table::
   :header-rows: 1

   * - figure
     - run 32
     - this run
   * - global route overflow
     - 296 kept, no repair after it
     - 0, repair restored
   * - ports without a buffer
     - 536
     - 0
   * - slew over 320 ps at SS
     - 247 pins
     - 68 pins (worst 461.5 ps)
   * - setup at SS, func
     - -99.3 ps, bank read path (estimate)
     - -54.2 ps inside the ranker
   * - hold at FF, func
     - -22.4 ps, 248 endpoints
     - met (SS: -0.2 ps on one endpoint)
   * - hold in shift (SS / FF)
     - -836.6 ps at FF
     - -151.2 ps / -102.4 ps
   * - output hold in shift, cfg_rdata
     - -670 ps
     - -13.2 ps
   * - clocks
     - 73 ps slew at TT, scan_clk port skew 0.84 ns
     - both met; core_clk port skew 59.1 ps against 50 ps
   * - IR drop VDD / VSS (top's own)
     - 2.92% / 6.74%
     - 1.67% / 1.90% (limit 2.5%)
   * - core_clk over both levels (own check)
     - 483.0 to 648.3 ps, skew 165.3 ps
     - 471.3 to 628.2 ps, skew 156.9 ps
   * - partitions' core_clk pins (own check)
     - south row 80 ps late
     - all eight within 19 ps of each other
   * - routing, lvs
     - pass
     - 59 violations, five M5 shorts (above)

The partitions now see ``core_clk`` within 471.3 to 544.7 ps, and the
two-level skew comes from the top's own registers: the ranker's
``list_beam`` registers reach 628.2 ps, on the same late leaves that make
the port skew of ``u_ranker/candidate_valid``. Flat timing in shift, with
every clock gate now timed, reads hold at -669.7 ps at SS and -496.1 ps at
FF on 680 and 646 endpoints. The own checks' figures are in
``build/flat/`` of this run and are quoted in the README.

The sign-off run ended SIGNOFF FAIL with 21 checks passed. Besides the
routing and lvs faults above, drc found 50 markers of M9.W.5: the new M9
straps are 6.6 um wide, sized for the drop, and the deck allows 2 um. They
must become several straps of at most 2 um under each bump column, and the
drop must then be measured again. The top's record in ``runs/signoff.csv``
was not rewritten by this run.
