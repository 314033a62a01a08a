RXSS integration notes
======================

``rxss_top`` is delivered as one hard macro of 518.4 x 268.38 um in ASAP7.
It contains its own spine logic, eight metric banks (``fakeram_256x64``) and
eight copies (``u_chain_0`` to ``u_chain_7``) of the hardened partition
``rxss_chain``. It routes on M1 to M7 and carries its own supply mesh on M8
and M9, so you connect it through its edge pins and its M9 straps. The
ports and registers are described in the RXSS interface description, and
the behaviour behind them in the RXSS specification.

The block is not signed off. Every miss that is still open is listed at the
end of this note with its figure.

Figures and their runs
----------------------

Every figure in this note names the run that gave it. The top's timing,
power and insertion figures below come from its previous layout
(487.0 x 253.8 um, on the previous 94.2 um partition). The rebuilt top's
sign-off figures are in the run record "Top rebuilt on the 102 um
partitions" and in the README, and its open items in the last section. The
outline, pins and supply points given here are those of the rebuilt top.

.. list-table::
   :header-rows: 1

   * - name used below
     - run
     - layout measured
   * - top sign-off
     - ``build/signoff/rxss_top_full`` (``signoff run`` on the top, both
       modes, figures in ``runs/signoff.csv``), described in the run record
       "First full sign-off of both levels"
     - previous top, 487.0 x 253.8 um
   * - partition sign-off
     - ``build/signoff/rxss_chain_full`` (``signoff run`` on the partition,
       both modes, figures in ``runs/signoff.csv``)
     - rebuilt partition, 102.06 x 101.52 um, described in the run record
       "Partition rebuilt at 58% starting utilization" (SIGNOFF PASS)
   * - flat clocks
     - ``make check-flat-clocks`` (``build/flat/clock_tree.log``, SS,
       func), and the same per-pin reading at SS and FF in both modes with
       ``scripts/flat_design.tcl`` in OpenSTA on the hand-off views
     - previous top and previous partition, both from the hand-off
       build below
   * - layout script
     - ``flow/rxss_top/layout.tcl`` with the rebuilt partition's abstract
       (102.06 x 101.52 um), read back from the rebuilt top's placed
       database (``3_place.odb``) and checked there by
       ``scripts/check_floorplan.tcl`` (``build/rxss_top/check_floorplan.log``)
     - rebuilt top, 518.4 x 268.38 um

The banks have a typical-only Liberty view, so every figure that passes
through a bank is an estimate, and so is every top figure that reads the
partition through its Liberty view or abstract. Such figures are marked
"(est.)".

Hand-off views
--------------

``make handoff`` reads the final database and GDS of both levels and the
sign-off parasitics of ``build/signoff/rxss_chain_full`` and
``build/signoff/rxss_top_full``, which must be newer than their database.
It writes the views into ``build/handoff/`` and then reads every one of
them back (``make handoff-check``): the checksums against the manifest, the
abstracts, Liberty, netlist and SPEF of each level in OpenROAD and OpenSTA,
and the GDS in KLayout.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - how to read it
   * - ``rxss_top.gds``
     - merged GDS of the top, containing the partition eight times and the
       banks as empty cells
     - KLayout, top cell ``rxss_top``
   * - ``rxss_chain.gds``
     - GDS of the partition
     - KLayout, top cell ``rxss_chain``
   * - ``rxss_top.lef``
     - abstract of the top, M1 to M7 blocked, M8 and M9 straps drawn, VDD
       and VSS pins on M9
     - ``read_lef`` after the ASAP7 technology LEF
   * - ``rxss_chain.lef``
     - abstract of the partition, supply pins on M6
     - ``read_lef``
   * - ``rxss_top_slow.lib``, ``rxss_top_fast.lib``
     - timing models of the top at SS and FF (est. through the banks)
     - ``read_liberty``, one corner each
   * - ``rxss_chain_slow.lib``, ``rxss_chain_fast.lib``
     - partition timing models
     - ``read_liberty``
   * - ``rxss_top.v``, ``rxss_chain.v``
     - final netlists without fill, tap and decap cells
     - ``read_verilog``, ``link_design`` against ASAP7,
       ``fakeram_256x64`` and the partition's Liberty
   * - ``rxss_*_slow.spef``, ``rxss_*_fast.spef``, ``rxss_*_typical.spef``
     - sign-off extraction of each level at SS, FF and TT
     - ``read_spef`` on the linked netlist of the same level. When you time
       flat, read the partition's under each ``u_chain_*`` instance with
       ``read_spef -path``
   * - ``rxss_*_func.sdc``, ``rxss_*_shift.sdc``
     - constraints of each level and mode
     - ``read_sdc`` with ``RXSS_FLOW_SDC`` unset

``MANIFEST.csv`` has one row for each file, with the level, the kind of
view, the corner or mode, the file it was made from, the database of that
level and its SHA-256, the commit, and the file's own SHA-256. ASAP7 has one
set of extraction rules, so the three SPEF files of a level have the same
checksum, and the corner comes from the Liberty that you read with them.

Use ``rxss_top_func.sdc`` for functional timing and ``rxss_top_shift.sdc``
for scan shift. Both are in ps and fF, as the ASAP7 Liberty is. Read them
with ``RXSS_FLOW_SDC`` unset. With it set, ``scan_en`` is left free in
``func`` and the bounds on the synchronizer inputs are not applied, which
is meant only for the flow. Both files source the sign-off command's
``sdc.tcl`` (``/opt/signoff/sdc.tcl``), which provides ``at_mean_arrival``.
The manifest lists that file with its checksum and does not copy it, so you
need the installed command to read the SDC. Set the Tcl variable
``clock_tree_built`` to 1 before you read an SDC on a routed netlist with
propagated clocks, as ``scripts/flat_design.tcl`` does, so that the port
delays count from the mean clock arrival at the registers. The top's SDC
times each partition by its Liberty view and bounds no crossing inside it.
When you time both levels flat, bound those crossings as
``scripts/flat_design.tcl`` does (1.0 ns, and 0.8 ns on each Gray pointer
bus).

The views in ``build/handoff/`` at the time of writing were made at commit
``a18fd92`` (with uncommitted changes) from the previous layouts of both
levels. The abstracts read 487.00 x 253.80 um for the top and
94.20 x 94.20 um for the partition, with 685 and 188 signal pins. They will
be made again from the rebuilt top once its sign-off run is complete.

Outline
-------

The die is 518.4 x 268.38 um. The partitions are placed in two rows of four
with 10 um channels, the north row (R0) flush west and the south row (MX)
flush east, so every partition faces the spine with its spine edge. The
eight banks stand in one row along the spine, unrotated, with their pins on
the west side. The coordinates below follow from ``flow/rxss_top/layout.tcl``
with the rebuilt partition of 102.06 x 101.52 um, and were read back from
the rebuilt top's placed database (layout script).

.. list-table::
   :header-rows: 1

   * - instance
     - x (um)
     - y (um)
     - orientation
   * - ``u_chain_0``
     - 2.16 to 104.22
     - 164.70 to 266.22
     - R0
   * - ``u_chain_1``
     - 114.05 to 216.11
     - 164.70 to 266.22
     - R0
   * - ``u_chain_2``
     - 225.94 to 328.00
     - 164.70 to 266.22
     - R0
   * - ``u_chain_3``
     - 338.26 to 440.32
     - 164.70 to 266.22
     - R0
   * - ``u_chain_4``
     - 78.19 to 180.25
     - 2.00 to 103.52
     - MX
   * - ``u_chain_5``
     - 190.08 to 292.14
     - 2.00 to 103.52
     - MX
   * - ``u_chain_6``
     - 302.40 to 404.46
     - 2.00 to 103.52
     - MX
   * - ``u_chain_7``
     - 414.29 to 516.35
     - 2.00 to 103.52
     - MX
   * - banks ``u_bank_0`` to ``u_bank_7``
     - 40.18, 97.20, 154.66, 212.11, 269.14, 326.59, 383.62 and 441.07,
       each 16.72 wide
     - 112.86 to 154.86
     - R0
   * - PLL keep-out
     - 446.256 to 518.4
     - 162.7 to 268.38
     -

The top's own logic is placed in the spine between the rows and in the
southwest corner west of ``u_chain_4`` (x below 76.2 um), next to the west
pins. The layout script keeps cells out of the partition rows and channels,
apart from a strip between each partition and its lane pins for the lane
port buffers.

PLL keep-out
~~~~~~~~~~~~

The northeast corner from x = 446.256 um to the east edge and from
y = 162.7 um to the north edge (72.1 x 105.7 um) is kept free for the node
PLL and its supply filter. The block has no cells, no routing on any layer
and no supply shape there. The layout script puts a placement blockage and
a routing obstruction on every routing layer over it, and the floorplan
check of the rebuilt top found 0 cells and 0 supply shapes in it. The M9
straps that run into it stop at 161.7 um.

Note that ``rxss_top.lef`` blocks M1 to M7 over its whole outline, the
keep-out included, and draws M8 and M9 as routed, which leaves the keep-out
free on those two layers. If your PLL is placed inside the macro's outline,
your flow must allow the overlap there.

Pins
----

Every pin is on the die edge. North and south pins are on M5, west and east
pins on M4. The lane pins of chain i lie straight above (chains 0 to 3) or
below (chains 4 to 7) the lane pins of partition i, so each lane crosses
only the strip between the die edge and its partition. ``core_clk`` enters
on the east edge just south of the PLL keep-out, and every other pin is on
the west edge. The positions below follow from ``flow/rxss_top/layout.tcl``
and the rebuilt partition's abstract, and were read back from the rebuilt
top's placed database (layout script), 685 signal pins in all.

North edge (y = 268.38 um), M5, 68 pins a chain. Within a chain the pins of
``lane_data`` run west to east from bit 64i, with bits 64i+31 and 64i+32
either side of ``rst_lane_n[i]``, ``lane_valid[i]``, ``lane_rclk[i]`` and
``lane_start[i]`` in that order.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - x (um)
     - ``lane_rclk[i]`` at x (um)
   * - lane 0
     - ``lane_rclk[0]``, ``rst_lane_n[0]``, ``lane_valid[0]``,
       ``lane_start[0]``, ``lane_data[63:0]``
     - 33.0 to 72.2
     - 53.2
   * - lane 1
     - ``lane_rclk[1]``, ``rst_lane_n[1]``, ``lane_valid[1]``,
       ``lane_start[1]``, ``lane_data[127:64]``
     - 144.9 to 184.1
     - 165.1
   * - lane 2
     - ``lane_rclk[2]``, ``rst_lane_n[2]``, ``lane_valid[2]``,
       ``lane_start[2]``, ``lane_data[191:128]``
     - 256.8 to 296.0
     - 277.0
   * - lane 3
     - ``lane_rclk[3]``, ``rst_lane_n[3]``, ``lane_valid[3]``,
       ``lane_start[3]``, ``lane_data[255:192]``
     - 369.1 to 408.3
     - 389.3

South edge (y = 0), M5, in the same order as on the north edge.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - x (um)
     - ``lane_rclk[i]`` at x (um)
   * - lane 4
     - ``lane_rclk[4]``, ``rst_lane_n[4]``, ``lane_valid[4]``,
       ``lane_start[4]``, ``lane_data[319:256]``
     - 109.1 to 148.2
     - 129.2
   * - lane 5
     - ``lane_rclk[5]``, ``rst_lane_n[5]``, ``lane_valid[5]``,
       ``lane_start[5]``, ``lane_data[383:320]``
     - 221.0 to 260.1
     - 241.1
   * - lane 6
     - ``lane_rclk[6]``, ``rst_lane_n[6]``, ``lane_valid[6]``,
       ``lane_start[6]``, ``lane_data[447:384]``
     - 333.3 to 372.4
     - 353.4
   * - lane 7
     - ``lane_rclk[7]``, ``rst_lane_n[7]``, ``lane_valid[7]``,
       ``lane_start[7]``, ``lane_data[511:448]``
     - 445.2 to 484.3
     - 465.3

West edge (x = 0), M4, 140 pins on a 0.96 um pitch from y = 4.0 um, from
south to north in the order below.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - y (um)
   * - result link
     - ``res_valid``, ``res_last``, ``res_ready``, ``res_data[0]`` to
       ``res_data[31]``
     - 4.0 to 36.6
   * - register port
     - ``cfg_clk``, ``rst_cfg_n``, ``cfg_req``, ``cfg_we``, ``cfg_ack``,
       ``cfg_addr[0]`` to ``[7]``, ``cfg_wdata[0]`` to ``[31]``,
       ``cfg_rdata[0]`` to ``[31]``
     - 37.6 to 110.6
   * - core reset
     - ``rst_core_n``
     - 111.5
   * - test
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to
       ``[11]``, ``scan_out[0]`` to ``[11]``
     - 112.5 to 137.4

East edge (x = 518.4 um), M4.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - y (um)
   * - core clock
     - ``core_clk``
     - 158.7, 4 um south of the keep-out

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock port
     - frequency
     - source
     - reaches
   * - ``core_clk``
     - 1.0 GHz
     - node PLL
     - the top's own registers, the banks and the core registers of every
       partition, through the core clock mux next to the port
   * - ``lane_rclk[i]``
     - 440 MHz
     - PHY of chain i, same reference as the PLL, any phase
     - the lane registers of partition i only
   * - ``cfg_clk``
     - 100 MHz
     - management domain, asynchronous
     - the register file and the cfg side of the configuration crossing
   * - ``scan_clk``
     - 200 MHz
     - tester
     - every register in mode ``shift``

All four kinds of clock are asynchronous to one another inside the block,
so you need not relate their phases. Each clock must run while its reset is
asserted (see Resets).

The result link, the register port and the scan ports are timed from the
mean clock arrival at the block's own registers on those ports (see Port
budgets). Treat each of these clock pins as a sink with the insertion below
behind it, and balance your registers on the same interface to the pin plus
that insertion. The lane inputs are timed from the ``lane_rclk[i]`` pin edge
instead, so the PHY launches against the clock at the pin and needs no
balancing to the tree inside.

.. list-table::
   :header-rows: 1

   * - clock port
     - mode
     - mean insertion at the port registers, SS
     - FF
     - run
   * - ``core_clk``
     - func
     - 530.4 ps (64 registers, at most 31.8 ps from the mean)
     - 348.9 ps
     - top sign-off, clocks
   * - ``cfg_clk``
     - func
     - 156.2 ps (86 registers, 4.5 ps)
     - 92.9 ps
     - top sign-off, clocks
   * - ``scan_clk``
     - shift
     - 980.7 ps (148 registers, 843.0 ps, over the 250 ps allowed)
     - 672.7 ps
     - top sign-off, clocks

The insertion from each clock port to every register of both levels is
below, without on-chip variation, as the flat clocks reading gives it. The
banks are listed apart (est.), since they are not in the skew.

.. list-table::
   :header-rows: 1

   * - clock port
     - mode
     - registers
     - SS (ps)
     - FF (ps)
   * - ``core_clk``
     - func
     - the top's own, 6,151
     - 488.8 to 583.6
     - 315.3 to 393.4
   * - ``core_clk``
     - func
     - ``u_chain_0`` to ``u_chain_3`` (north), 9,958 each
     - 483.0 to 564.0
     - 336.8 to 401.3
   * - ``core_clk``
     - func
     - ``u_chain_4`` to ``u_chain_6`` (south), 9,958 each
     - 570.8 to 648.3
     - 413.0 to 474.0
   * - ``core_clk``
     - func
     - ``u_chain_7`` (south), 9,958
     - 530.1 to 589.6
     - 379.4 to 425.0
   * - ``core_clk``
     - func
     - all of the above, skew
     - 483.0 to 648.3, 165.3
     - 315.3 to 474.0, 158.7
   * - ``core_clk``
     - func
     - bank clock pins, 8 (est.)
     - 551.8 to 605.3
     - 362.5 to 410.0
   * - ``lane_rclk[i]``
     - func
     - lane registers of partition i, 605 each
     - 127.5 to 147.5, skew at most 20.0
     - 76.4 to 89.0, skew at most 12.5
   * - ``cfg_clk``
     - func
     - the top's register file and crossing, 161
     - 146.2 to 166.1, skew 19.9
     - 87.0 to 98.9, skew 11.8
   * - ``scan_clk``
     - shift
     - the top's register file and cfg reset synchronizer, 88
     - 131.0 to 151.9
     - 77.1 to 89.1
   * - ``scan_clk``
     - shift
     - the top's configuration crossing, 79, cfg and core sides
     - 130.5 to 993.4
     - 76.5 to 679.8
   * - ``scan_clk``
     - shift
     - the top's other registers, 6,145
     - 947.9 to 1052.7
     - 646.6 to 732.4
   * - ``scan_clk``
     - shift
     - lane registers of the partitions, through their ``scan_clk`` pins
     - 225.2 to 627.4
     - 147.1 to 444.4
   * - ``scan_clk``
     - shift
     - core registers of the partitions outside their clock gates
     - 948.3 to 1113.3
     - 669.3 to 802.7

The specification's limits are 600 ps of insertion and 100 ps of skew for
``core_clk`` over both levels, which the previous layout misses, and 350 ps
and 80 ps for each lane clock. The SS figures of ``core_clk`` and the lane
clocks are those of ``make check-flat-clocks``. The FF figures, ``cfg_clk``
and ``scan_clk`` were read the same way from the hand-off views. In
``shift`` that reading found no rising ``scan_clk`` edge at 8,993 clock
pins of each partition, among them those behind the clock gates of the
correlator and the deskew buffer (``ICGx`` cells, whose test enable
``test_mode`` holds at 1), although the partition sign-off finds all
10,563 clock pins of the partition in its ``shift`` tree. Their insertion
is therefore not given here.

The rebuilt partition's own tree, from its pins to its registers, is that of
the partition sign-off (mean at the port registers, SS and FF):
``core_clk`` 223.6 and 139.7 ps, ``lane_rclk`` 136.6 and 82.0 ps, and
``scan_clk`` in ``shift`` 221.4 and 138.2 ps, with 57.0 ps of skew over
its core registers at SS. The rebuilt top balances its trunk to these.

Port budgets
------------

The SDCs take every input as driven by a ``BUFx4_ASAP7_75t_R`` and every
output as loaded with 5 fF, in both modes, so your drivers must be at least
that strong and your loads no larger. A budget is the time that the path
outside the block may take. Each port's delay counts from the mean clock arrival at the
block's registers, except the lane inputs, which count from the
``lane_rclk[i]`` pin edge.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - direction
     - clock
     - budget outside the block
   * - func
     - ``lane_valid[i]``, ``lane_start[i]``, ``lane_data[64i+63:64i]``
     - in
     - ``lane_rclk[i]`` pin edge
     - arrive 0.06 to 0.9 ns after the edge
   * - func
     - ``res_valid``, ``res_last``, ``res_data``
     - out
     - ``core_clk``
     - 0.45 ns, hold 0
   * - func
     - ``res_ready``
     - in
     - ``core_clk``
     - 0.45 ns, hold 0
   * - func
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - ``cfg_clk``
     - 5.0 ns, hold 0
   * - func
     - ``cfg_ack``, ``cfg_rdata``
     - out
     - ``cfg_clk``
     - 5.0 ns, hold 0
   * - func
     - ``scan_in``
     - in
     - ``core_clk``
     - 0.45 ns, hold 0
   * - func
     - ``scan_out``
     - out
     - ``core_clk``
     - 0.45 ns, hold 0
   * - func
     - ``rst_core_n``, ``rst_cfg_n``, ``rst_lane_n``
     - in
     - asynchronous
     - any time. Inside, the path is bounded to 1.0 ns and has no hold
       check
   * - func
     - ``test_mode``, ``scan_en``, ``scan_clk``
     - in
     - static
     - held at 0
   * - shift
     - every input but the clocks, resets, ``test_mode`` and ``scan_en``
     - in
     - ``scan_clk``
     - 2.5 ns, hold 0
   * - shift
     - every output
     - out
     - ``scan_clk``
     - 2.5 ns, hold 0
   * - shift
     - ``test_mode``, ``scan_en``, the resets
     - in
     - static
     - held at 1
   * - shift
     - ``core_clk``, ``cfg_clk``, ``lane_rclk``
     - in
     - static
     - held at 0

Resets
------

Each clock domain has its own active-low reset. You can assert a reset at
any time, without regard to its clock, and the block releases it through a
``reset_sync`` of its own domain, so you can also release it from any
domain. Every clock must run during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_core_n``
     - 60 ns
     - the sweep, the result frame that is leaving, every elastic and
       deskew buffer and the ranker. The registers and the banks keep
       their contents
   * - ``rst_cfg_n``
     - 60 ns
     - the registers and the sticky refusal bits. A command already sent
       to the core is still completed
   * - ``rst_lane_n[i]``
     - 60 ns
     - chain i's elastic and deskew buffers. Chain i is dropped from a
       running field and the other chains go on

At power-up you must assert all resets together for at least 60 ns with
every clock running, because the command toggles of the configuration
crossing are cleared only while the core and cfg domains are in reset
together. After that, each reset can be used alone. No port accepts or
acknowledges a transfer while the logic behind it is in reset. ``cfg_ack``
stays low during a cfg reset, and during a core reset for commands, and
``res_valid`` stays low during a core reset.

In ``shift`` the reset synchronizers pass their reset input straight
through, so the resets are controlled from their ports. Hold every reset
port high (released) while you shift.

Supply and power
----------------

The block has one supply, VDD and VSS, on its M9 straps. The static IR drop
is limited to 3% on each rail over both levels, split as 2.5% at the top
and 0.5% inside a partition, with each bank analyzed at 4 mW. The analysis
takes the supply as ideal at the M9 source points of
``signoff/rxss_top.toml`` (``[power]``, written by
``scripts/bump_table.py``). Your bumps or package must feed the straps at
these points, or the IR figures below do not hold.

.. list-table::
   :header-rows: 1

   * - net
     - points
     - x (um)
     - y (um)
   * - VDD
     - 87
     - 9.28 and every 40 um to 489.28
     - 10 and every 40 um to 250
   * - VSS
     - 94
     - 6.08, then 26.08 and every 40 um to 506.08
     - 10 and every 40 um to 250

The lattice stops at the PLL keep-out. A column whose strap runs into the
keep-out (VDD at 449.28 and 489.28, VSS at 466.08 and 506.08) has points up
to y = 130 um and one more at 160 um, at the end of its strap.

Power comes from the sign-off power item of each level, on the workload run
of the testbench (a full sweep at the full lane rate) in mode ``func`` at
TT, with activity from a simulation without cell delays, so glitch power is
left out.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - power (mW)
     - static IR drop, VDD and VSS
     - run
   * - ``rxss_top`` (previous layout)
     - func
     - 295.4 (est.), of which 226.2 for the eight partitions at 28.27 each
       from the previous partition's run, and 69.2 for the top's own
       logic and the banks
     - 2.92% and 6.74% against 2.5% (est.)
     - top sign-off, power and ir
   * - ``rxss_chain`` (rebuilt)
     - func
     - 27.58, of which 8.23 in the clock tree
     - 0.367% and 0.398% against 0.5%
     - partition sign-off, power and ir
   * - either level
     - shift
     - not measured
     -
     - no run gives shift activity

The top's IR run took the supply at 87 points for each net on the previous
grid. The top's grid was rebuilt on the 40 um lattice above, so its IR
figures will change with the rebuilt top's sign-off.

Scan
----

The block has twelve scan chains, all shifted by ``scan_clk``. Chain i
(0 to 7) runs from ``scan_in[i]`` through the four chains of partition i in
series to ``scan_out[i]``. Chains 8 to 11 hold the top's own registers. Every
chain begins and ends on a core register, and a lockup latch sits inside
the block at every step between two clock trees, so you need no lockup
latch outside. The two stages of each reset synchronizer are not in a
chain, because the kit has no scan flop with an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - contents
     - flops
     - lockup latches
   * - 0 to 7
     - ``scan_in[i]``, ``scan_out[i]``
     - partition i, its chains 0 to 3 (2,640, 2,639, 2,639 and 2,639
       flops)
     - 10,557
     - 2, in the partition's chain 0
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - top registers, ``core_clk`` and ``cfg_clk`` domains
     - 1,707
     - 2
   * - 9 to 11
     - ``scan_in[9]`` to ``[11]``, ``scan_out[9]`` to ``[11]``
     - top registers, ``core_clk`` domain
     - 1,707 each
     - 0

The partition's chain lengths come from its newest placement
(``build/rxss_chain/flow.log``), and the top's from the floorplan check of
the rebuilt top at placement (``build/rxss_top/check_floorplan.log``), which
found all 6,828 of the top's scan flops in chains 8 to 11. ``flow/scan.tcl``
stitches the chains, and ``flow/rxss_top/place.tcl`` stitches chains 8 to
11 after global placement.

To shift, proceed as follows:

#. Hold every reset port high.
#. Drive ``test_mode`` high and keep it high for the whole test. Every
   clock mux then selects ``scan_clk`` and every clock gate is forced on.
#. Drive ``scan_en`` high and hold ``core_clk``, ``cfg_clk`` and the lane
   clocks low.
#. Clock ``scan_clk`` at 200 MHz (5 ns) for 10,557 cycles, the length of
   chains 0 to 7, which takes 52.8 us. Chains 8 to 11 hold 1,707 flops
   each, so pad their load with 8,850 leading bits of any value. Their
   first 1,707 bits out are the captured state.

Inputs change and outputs are read within the 2.5 ns port budgets of mode
``shift``. Note that neither SDC times the capture cycle (``test_mode`` high
and ``scan_en`` low), because the modes are ``func`` and ``shift``.

Open items
----------

The open items below are those of ``signoff/pending`` at commit
``dd010b1``, with the figures of the top sign-off (previous layout) and of the
own checks. Each row says what it means for you. The rebuilt top changes
the core tree, the cfg tree in ``shift`` and the supply grid, and these
figures stand until its sign-off run is complete.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - what it means for you
   * - ``rxss_top:slack``
     - setup -99.3 ps at SS from a bank's read data to the ranker (est.).
       Hold -22.4 ps at FF in ``func`` on 248 endpoints (bank scan
       steps), -0.84 ns in ``shift`` between the cfg and core trees (333
       endpoints at FF), and output hold on ``cfg_rdata`` in ``shift``
       (-0.67 ns)
     - the timing models and the 1.0 GHz figure are not met yet. The RTL
       now registers the bank read data, which the rebuilt top contains
   * - ``rxss_top:electrical:slew/*``
     - 247 pins over 320 ps at SS. The ``test_mode`` port buffer drives
       its eight group buffers over one unbuffered net (1.93 ns)
     - ``test_mode`` is static in both modes, so its slow edge is not
       timed, but its slew is over the limit
   * - ``rxss_top:electrical:port_buffers``
     - 536 ports meet logic with no buffer, mostly ``lane_data``,
       ``lane_valid`` and ``lane_start``, which go straight to the
       partition pins
     - your lane drivers see the partition's input pins and the wire to
       them directly
   * - ``rxss_top:clocks``
     - clock slew 73 ps at TT on two crossbar registers (limit 60 ps).
       ``scan_clk`` port skew 0.84 ns in ``shift``, where the cfg
       registers see ``scan_clk`` at 0.14 ns and the core registers at
       0.98 ns on average
     - in ``shift`` the register port's registers are clocked 0.84 ns
       ahead of the mean arrival that their 2.5 ns budgets count from.
       The scan ports sit on core registers
   * - ``rxss_top:ir``
     - 6.74% on VSS (47 mV at ``u_chain_6``) and 2.92% on VDD, against
       2.5% (est.)
     - the 3% rail budget is not met on the previous grid
   * - ``rxss_top:rtl``
     - the check reads the top's two reset synchronizers
       (``u_core_reset``, ``u_cfg_reset``) with other resets than the
       RTL's, and 3,305 register next states and 88 partition and bank
       inputs behind them as different. The cause is not found yet
     - the final netlist passes equivalence with the synthesized one and
       the netlist simulation, so nothing at the ports is known to differ
   * - ``core_clk_two_level``
     - ``make check-flat-clocks``: 483.0 to 648.3 ps, skew 165.3 ps,
       against 600 ps and 100 ps. ``u_chain_4`` to ``u_chain_6`` see
       ``core_clk`` about 80 ps later than the north partitions
     - the insertion behind ``core_clk`` is not final
   * - ``flat_timing``
     - ``make check-flat``: hold -35.1 ps at FF in ``func`` on the
       alignment strobes from ``u_sweep`` into the partitions (-22.9 ps
       at SS), setup -99.3 ps at SS (the bank read path above), hold in
       ``shift`` down to -829 ps at SS
     - as for ``rxss_top:slack``

The README at the same commit also lists the mutants that no test catches
yet (eight in the partition's run, 7 and 30 in the top's) and the top's
own cell count, 2.6 times the planned 16,000. Neither changes what you see
at the ports.
