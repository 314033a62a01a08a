RXSS integration notes
======================

``rxss_top`` is delivered as one hard macro of 518.4 x 268.38 um in ASAP7.
It contains its own spine logic, eight metric banks (``fakeram_256x64``) and
eight copies (``u_chain_0`` to ``u_chain_7``) of the hardened partition
``rxss_chain``. It routes on M1 to M7 and carries its own supply mesh on M8
and M9, so you connect it through its edge pins and its M9 straps. The
ports and registers are described in the RXSS interface description, and
the behaviour behind them in the RXSS specification.

The layouts, views and figures of this note are those of the ``make
signoff`` run of release 1.1, which gave SIGNOFF PASS at both levels. That
release was never released, and its RTL has since changed to fix DR-17 to
DR-21, so the current RTL is not yet laid out or signed off, and the views
described here do not hold its fixes. The items that stay open are listed at
the end of this note, each with what it means for you.

Figures and their runs
----------------------

The figures in this note come from the release run (run 38):
``make signoff`` in a clean clone of commit ``89a0008`` with an empty build
folder, ``make handoff`` and ``signoff run --record`` at each level on the
same databases. ``signoff run --release`` was not run. The folders below
are those of the clone's ``build/``.

.. list-table::
   :header-rows: 1

   * - name used below
     - run
     - what it gives
   * - partition sign-off
     - ``signoff/rxss_chain_full``, ``signoff run`` on the partition in both
       modes inside ``make signoff``
     - the partition's timing, clocks, power and IR drop. SIGNOFF PASS with
       28 checks passed, the lock check included
   * - top sign-off
     - ``signoff/rxss_top_full``, ``signoff run`` on the top in both modes
       inside ``make signoff``
     - the top's timing, port register clocks, power and IR drop. SIGNOFF
       PASS with 30 checks passed (the lock check included), among them slack in both modes (setup
       +9.9 ps at SS, hold +10.7 ps at FF), electrical, levels, routing,
       drc, lvs and rtl
   * - release runs
     - ``signoff run --release`` at each level on the same databases
     - not run
   * - own checks
     - ``make -k own-checks`` inside ``make signoff``
     - every own check passes: the reset checks on the RTL and the netlists,
       scan shift, floorplan, Gray buses, clock trees, SLVT share, channels
       and flat timing
   * - flat timing
     - ``make check-flat``, OpenSTA on both levels' sign-off netlists
       (``layout/final.v``) and SPEF
     - timing across the partition pins in each mode at SS and FF, and the
       slew and capacitance at every pin of both levels
   * - flat clocks
     - ``make check-flat-clocks``, OpenSTA on the same flat design at SS in
       ``func``
     - the insertion from ``core_clk`` and each ``lane_rclk[i]`` to every
       register of both levels
   * - partition clock tree
     - ``make check-clock-tree``, the partition's routed database with its
       sign-off SPEF
     - the insertion and skew inside the partition
   * - layout
     - ``make check-floorplan`` on both levels' final databases
       (``6_final.odb``), read back in OpenROAD
     - positions of the partitions, banks, pins, keep-out and supply straps,
       and the scan chains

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
them back (``make handoff-check``). It compares the checksums with the
manifest, reads the abstracts, Liberty, netlist and SPEF of each level in
OpenROAD and OpenSTA, checks the pin limits of every Liberty view, times
each stand-alone constraint file against the original constraints, and
reads the GDS in KLayout.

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
     - timing models of the top at SS and FF (est. through the banks), of
       mode ``func`` only, because they are written from the functional
       constraints, with ``max_transition`` 320 ps on every input pin and
       ``max_capacitance`` 5 fF on every output pin
     - ``read_liberty``, one corner each. Time mode ``shift`` flat, from
       the netlists, the SPEF and the ``shift`` constraints
   * - ``rxss_chain_slow.lib``, ``rxss_chain_fast.lib``
     - timing models of the partition at SS and FF, of mode ``func`` only
       for the same reason, with the same pin limits
     - ``read_liberty``. Time mode ``shift`` flat, as for the top
   * - ``rxss_top.v``, ``rxss_chain.v``
     - final netlists without fill, tap and decap cells
     - ``read_verilog``, ``link_design`` against ASAP7,
       ``fakeram_256x64`` and the partition's Liberty
   * - ``rxss_*_slow.spef``, ``rxss_*_fast.spef``, ``rxss_*_typical.spef``
     - sign-off extraction of each level at SS, FF and TT
     - ``read_spef`` on the linked netlist of the same level. When you time
       flat, read the partition's under each ``u_chain_*`` instance with
       ``read_spef -path``
   * - ``rxss_*_func_slow.sdc``, ``rxss_*_func_fast.sdc``,
       ``rxss_*_shift_slow.sdc``, ``rxss_*_shift_fast.sdc``
     - stand-alone constraints of each level, mode and corner, with every
       port reference written as a number
     - ``read_sdc`` on the linked netlist with the Liberty and SPEF of the
       same corner
   * - ``rxss_*_func.sdc``, ``rxss_*_shift.sdc``
     - the sign-off constraints of each level and mode, as the block's
       own runs read them
     - ``read_sdc`` with ``RXSS_FLOW_SDC`` unset and the installed
       sign-off command's ``sdc.tcl``

``MANIFEST.csv`` has one row for each file, with the level, the kind of
view, the corner or mode, the file it was made from, the database of that
level and its SHA-256, the commit, and the file's own SHA-256. The row of
each Liberty view also names the pin limits that were added to it. ASAP7
has one set of extraction rules, so the three SPEF files of a level have the
same checksum, and the corner comes from the Liberty that you read with
them.

The pin limits are the specification's slew limit and the load that the
constraints put on every output. The views say what input edge the block
was closed for and what load it was closed to drive, so your tool reports
an input edge slower than 320 ps or an output load above 5 fF at the block's
pins.

The setup and hold checks at a view's input pins include the constraints'
5% derates on the level's inner paths. OpenSTA's timing model writer leaves
``set_timing_derate`` out, and a level above derates a view's delay arcs but
not its checks, so the view script raises each input's checks by what the
derates take from its worst path to each capture clock. Keep your own
derates on the views' delay arcs as on any cell. A check that the level's
own constraints cut (the hold of the partition's ``rst_core_n`` against
``lane_rclk``) is left as written.

For timing the block in your own flow, use the stand-alone constraints:
``rxss_top_func_slow.sdc`` and ``rxss_top_func_fast.sdc`` for functional
timing at SS and FF, and the ``shift`` files for scan shift. They are in ps
and fF, as the ASAP7 Liberty is. The original constraints count the port
delays of the result link, the register port and the scan ports from the
mean clock arrival at the block's port registers (see Port budgets). In the
stand-alone files that arrival is written as a number for the corner, the
late arrival added to each ``-max`` delay and the early one to each
``-min`` delay, timed on the final database with the sign-off parasitics.
The header of each file names the reference pins and their arrivals. The
files source nothing, so they need neither the installed sign-off command
nor any Tcl variable. The partition's ``shift`` files hold the test enables
of its clock gates at 0, because OpenSTA passes no rising edge through an
ASAP7 clock gate whose test enable is held at 1. ``make handoff-check``
times every stand-alone file against the original constraints on the same
database and parasitics, and requires all 588 timing figures of the
partition and all 2,574 of the top to agree within 0.05 ps.

The original constraints ``rxss_top_func.sdc`` and ``rxss_top_shift.sdc``
are those that sign-off reads. Read them with ``RXSS_FLOW_SDC`` unset. With
it set, ``scan_en`` is left free in ``func`` and the bounds on the
synchronizer inputs are not applied, which is meant only for the flow. Both
files source the sign-off command's ``sdc.tcl`` (``/opt/signoff/sdc.tcl``),
which provides ``at_mean_arrival``. The manifest lists that file with its
checksum and does not copy it, so you need the installed command to read
them. Set the Tcl variable ``clock_tree_built`` to 1 before you read one on
a routed netlist with propagated clocks, as ``scripts/flat_design.tcl``
does, so that the port delays count from the mean clock arrival at the
registers.

The top's constraints time each partition by its Liberty view and bound no
crossing inside it. When you time both levels flat, bound those crossings
as ``scripts/flat_design.tcl`` does (1.0 ns, and 0.8 ns on each Gray pointer
bus), and in ``shift`` cut hold at the partitions' lane-core crossings as it
does (see Exceptions in shift).

The views of release 1.1 were made by ``make handoff`` in the release clone
at commit ``89a0008``, from both levels' final databases and the sign-off
parasitics of the release run. ``make handoff-check`` gave
``handoff-check: PASS`` on them. The manifest names the commit
``89a0008-dirty``, because the own Gray bus check of ``make signoff`` rewrites
``doc/gray_buses.rst`` in the tree, and has 30 rows, the 28 views and the
installed ``sdc.tcl`` once for each level. The abstracts read
518.40 x 268.38 um with 685 signal pins for the top and
102.06 x 101.52 um with 188 for the partition, the netlists link 48,357
and 36,545 cells, and the top's GDS holds the partition eight times.

Outline
-------

The die is 518.4 x 268.38 um. The partitions are placed in two rows of four
with 10 um channels, the north row (R0) flush west and the south row (MX)
flush east, so every partition faces the spine with its spine edge. The
eight banks stand in one row along the spine, each with its pins toward its
pipeline: banks 0 to 2 are mirrored (MY) with their pins on the east side,
and banks 3 to 7 are unrotated with their pins on the west side. The
coordinates below follow from ``flow/rxss_top/layout.tcl`` and were read
back from the top's final database of the release run (layout).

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
   * - banks ``u_bank_0`` to ``u_bank_2``
     - 40.18, 97.20 and 154.66, each 16.72 wide
     - 112.32 to 154.32
     - MY
   * - banks ``u_bank_3`` to ``u_bank_7``
     - 212.11, 269.14, 326.59, 383.62 and 441.07, each 16.72 wide
     - 112.32 to 154.32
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
check of the release run found 0 cells and 0 supply shapes in it. The M9 straps
that run into it stop at y = 161.7 um, and the M8 straps north of its south
edge stop 3 to 6 um west of it.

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
and the partition's abstract, and were read back from the release run's final
database (layout), 685 signal pins in all.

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
balancing to the tree inside. The figures are those of the clocks check of
the top sign-off and, for the lanes, of the partition sign-off.

.. list-table::
   :header-rows: 1

   * - clock port
     - mode
     - port registers
     - mean insertion at SS (ps)
     - FF (ps)
     - largest offset from the mean, SS
   * - ``core_clk``
     - func
     - 64
     - 511.5
     - 335.2
     - 8.6 ps, ``u_link/dump_address[0]``
   * - ``cfg_clk``
     - func
     - 88
     - 1028.7
     - 582.5
     - 10.4 ps, ``u_registers/cfg_rdata[25]``
   * - ``scan_clk``
     - shift
     - 150
     - 929.1
     - 619.9
     - 81.1 ps, ``u_registers/cfg_rdata[25]``
   * - ``lane_rclk[i]``
     - func
     - 66 in partition i
     - 135.4
     - 81.5
     - 2.3 ps, not needed for balancing

The ``cfg_clk`` tree is about as long as the core tree, because a delay
chain balances it to the core tree for ``shift``, where both carry
``scan_clk``. The 10 ns period of ``cfg_clk`` leaves room for that in
``func``.

The insertion from each clock port to every register of both levels is
below, from the flat clocks check at SS in ``func``. The banks are listed
apart (est.), since they are not in the skew.

.. list-table::
   :header-rows: 1

   * - clock port
     - registers
     - insertion at SS (ps)
   * - ``core_clk``
     - the top's own, 6,673
     - 485.7 to 557.6
   * - ``core_clk``
     - ``u_chain_0`` to ``u_chain_3`` (north), 9,958 each
     - 485.6 to 553.3
   * - ``core_clk``
     - ``u_chain_4`` to ``u_chain_7`` (south), 9,958 each
     - 483.1 to 551.6
   * - ``core_clk``
     - all of the above, skew
     - 483.1 to 557.6, 74.5
   * - ``core_clk``
     - bank clock pins, 8 (est.)
     - 509.1 to 569.2
   * - ``lane_rclk[i]``
     - lane registers of partition i, 605 each
     - 127.8 to 144.7, skew at most 16.7

The specification's limits are 600 ps of insertion and 100 ps of skew for
``core_clk`` over both levels, and 350 ps and 80 ps for each lane clock.
Both are met. The latest register is one of the top's own
(``u_ranker/list_valid[4]``, 557.6 ps) and the earliest lies in the deskew
buffer of ``u_chain_7`` (483.1 ps). The release run measures the trees over
both levels at SS in ``func`` only. It does not measure them at FF, nor the
``cfg_clk`` and ``scan_clk`` trees over both levels, whose means at the port
registers are in the table above. In ``shift`` the lane registers of each
partition get ``scan_clk`` through the partition's ``scan_clk`` pin, ahead
of its core registers, and the lockup latches in the scan chains absorb the
difference (see Scan). Flat timing in ``shift`` passes at SS and FF.

The partition's own tree, from its pins to its registers, is that of the
partition sign-off (mean at the port registers, SS and FF): ``core_clk``
222.0 and 138.2 ps, ``lane_rclk`` 135.4 and 81.5 ps, and ``scan_clk`` in
``shift`` 218.7 and 135.9 ps. The partition clock tree check reads
``core_clk`` at 196.0 to 249.7 ps over the partition's core registers at SS
(53.7 ps of skew, against the specification's 250 ps inside a partition)
and ``lane_rclk`` at 127.3 to 143.5 ps (16.1 ps). The top balances its trunk
to these.

Port budgets
------------

The SDCs take every input as driven by a ``BUFx4_ASAP7_75t_R`` and every
output as loaded with 5 fF, in both modes, so your drivers must be at least
that strong and your loads no larger. A budget is the time that the path
outside the block may take. Each port's delay counts from the mean clock
arrival at the block's registers, except the lane inputs, which count from
the ``lane_rclk[i]`` pin edge.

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

Exceptions in shift
~~~~~~~~~~~~~~~~~~~

In ``shift`` every register runs on ``scan_clk``, but the top's cfg and
core registers get it through two different trees, and so do the lane and
core registers of each partition. The shift SDCs cut the hold check at the
D pins of these crossings, as ``func`` does for the crossings between the
clocks.

.. list-table::
   :header-rows: 1

   * - SDC
     - hold cut
     - still timed
   * - ``rxss_top_shift.sdc``
     - from the registers below the cfg clock mux to the D pins of those
       below the core clock mux, and back
     - setup on those paths, and every scan step between the two trees
   * - ``rxss_chain_shift.sdc``
     - from the registers below the lane clock mux to the D pins of the
       core registers, and back
     - setup on those paths, and every scan step between the two trees,
       through its lockup latch

While ``scan_en`` is high every scan flop takes SI, so these D pins capture
nothing. The ASAP7 Liberty conditions the D hold check on SE being low,
which OpenSTA does not read, and ``make formal-scan-flop`` proves from the
Liberty function that the scan flop ignores D while SE is 1. If you time the
block in ``shift`` with constraints of your own, make the same cuts, or you
will see hold misses on those D pins. Without the cut, the partition
sign-off of release 1.0 read down to -13.0 ps at FF on five of them.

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
stays low during a cfg reset, and for commands during a core reset from
30 ns after it begins, and ``res_valid`` stays low during a core reset. A
command that the core took just before a core reset is executed after it,
and a ``cfg_ack`` in the first 30 ns of a core reset can still belong to a
command that the reset aborted.

In ``shift`` the reset synchronizers pass their reset input straight
through, so the resets are controlled from their ports. Hold every reset
port high (released) while you shift.

Supply and power
----------------

The block has one supply, VDD and VSS, on its M9 straps. M9 carries
straps 1.8 um wide in VSS and VDD pairs every 6.667 um, 77 of each rail,
starting with VSS centred at x = 6.08 um and VDD at 9.28 um. The pitch is a
third of 20 um, so every third pair is centred on the bump columns (VSS at
6.08 um and VDD at 9.28 um, modulo 20 um) and every bump lies on a strap of
its own rail. Below them, M8 carries VDD and VSS pairs 1.8 um wide every
8 um, each bump row running between the two straps of a pair, and M6 carries
the top's own pairs every 5.56 um, kept at least 2.4 um off the
partitions' spine edges (``flow/rxss_top/pdn.tcl``).

The static IR drop is limited to 3% on each rail over both levels, split as
2.5% at the top and 0.5% inside a partition, with each bank analyzed at
4 mW. The analysis takes the supply as ideal at the M9 source points of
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

Power comes from the power check of each level's sign-off, on the workload
run of the testbench (a full sweep at the full lane rate) in mode ``func``
at TT, with activity from a simulation without cell delays, so glitch power
is left out. The top counts each partition with the power of the partition
sign-off, and each bank with its typical Liberty view plus the 4 mW set for
the analysis, so its total is an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - power (mW)
     - static IR drop, VDD and VSS
     - run
   * - ``rxss_top``
     - func
     - 290.0 (est.), of which 219.5 for the eight partitions at 27.43
       each, 54.6 for the banks (est.) and 16.0 for the top's own cells
     - 1.92% and 1.86% against 2.5% (est.)
     - top sign-off, power and ir
   * - ``rxss_chain``
     - func
     - 27.43, of which 8.08 in the clock tree
     - 0.378% and 0.369% against 0.5%
     - partition sign-off, power and ir
   * - either level
     - shift
     - not measured
     -
     - no run gives shift activity

The worst top drops lie inside ``u_chain_3`` on VDD and ``u_chain_4`` on
VSS. Added to the partition's own, they give at most 2.29% on VDD and
2.23% on VSS over both levels (est.), within the 3% rail budget.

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
     - 1,708
     - 2
   * - 9 and 10
     - ``scan_in[9]``, ``[10]``, ``scan_out[9]``, ``[10]``
     - top registers, ``core_clk`` domain
     - 1,708 each
     - 0
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - top registers, ``core_clk`` domain
     - 1,706
     - 0

The chain lengths come from the floorplan check of the release run on both
levels' final databases, which found all 10,557 of the partition's scan
flops in its chains 0 to 3 and all 6,830 of the top's in chains 8 to 11,
each chain ending on a core register. The scan shift check of the release
run shifts zeros, ones and random bits through every chain of both levels'
final netlists. ``flow/scan.tcl`` stitches
the chains, and ``flow/rxss_top/place.tcl`` stitches chains 8 to 11 after
global placement.

To shift, proceed as follows:

#. Hold every reset port high.
#. Drive ``test_mode`` high and keep it high for the whole test. Every
   clock mux then selects ``scan_clk`` and every clock gate is forced on.
#. Drive ``scan_en`` high and hold ``core_clk``, ``cfg_clk`` and the lane
   clocks low.
#. Clock ``scan_clk`` at 200 MHz (5 ns) for 10,557 cycles, the length of
   chains 0 to 7, which takes 52.8 us. Pad the loads of the shorter chains
   with leading bits of any value, 8,849 for chains 8 to 10 and 8,851 for
   chain 11. Their first 1,708 bits out (1,706 for chain 11) are the
   captured state.

Inputs change and outputs are read within the 2.5 ns port budgets of mode
``shift``. Note that neither SDC times the capture cycle (``test_mode`` high
and ``scan_en`` low), because the modes are ``func`` and ``shift``.

Open items
----------

``signoff/pending`` is empty at commit ``89a0008``, where both levels are
signed off. The items below are open in release 1.1. Each row says what it
means for you.

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - what it means for you
   * - DR-17, a start right after the disarm
     - A start taken in the cycle after the chains are disarmed leaves the
       top's credit count two above a partition's deskew buffer, and a
       later window can skip the chain in the cycle of a write into its
       full buffer. A write of ``COMMAND`` with the right phase of
       ``cfg_clk`` is taken in that cycle
     - None with the RTL, which holds the count clear for two cycles after
       a start (the design review, DR-17). With the views of run 38, a
       host that writes a start without waiting for ``SWEEP_RUNNING`` to
       read 0 can, with one exact phase, lose a chain for a field
   * - DR-18, a lane reset in the window's closing cycle
     - A lane reset whose flush reaches the top in the cycle that the
       marker window closes, while another chain shows no marker, starts
       the reset chain with a count of zero and stalls the field, which
       overflows the deskew buffers of the early chains
     - None with the RTL, which drops the reset chain with the start (the
       design review, DR-18). With the views of run 38, a lane reset in one
       exact core cycle can cost other chains their records of that field
   * - DR-19, the marker window's limit on the wrong chain
     - A window whose limit is counted on the lowest-numbered chain that
       shows its marker when the window opens closes too late when another
       chain holds more entries (fields back to back with a marker missing,
       a lane reset or a stopped lane inside the window)
     - None with the RTL, which counts the limit on every chain that shows
       its marker (the design review, DR-19). With the views of run 38,
       such fields can cost healthy chains their records, with their
       deskew overflow flags set
   * - DR-20, a command taken just before a core reset
     - The core answers a command when it takes it. A core reset in the
       next cycles aborts the sweep or drops the dump frame, and
       ``cfg_ack`` follows in the reset for a command that is not carried
       out
     - None with the RTL, which sends the command again after the reset
       (the design review, DR-20). A ``cfg_ack`` in the first 30 ns of a
       core reset can still belong to an aborted command. With the views
       of run 38, a ``cfg_ack`` later in a core reset can also belong to a
       start or dump that the reset aborted
   * - DR-21, a lane that stops after a start on the window's count
     - A deskew buffer of ``DESKEW_DEPTH`` + 16 entries is too small for a
       lane that stops in the first advances after a start on the window's
       count
     - None with the RTL, whose buffer holds ``DESKEW_DEPTH`` + 18 entries
       (the design review, DR-21). With the views of run 38, such a stop
       can cost healthy chains their records of the field
   * - partition mutants 6 and 27
     - Mutant 6 (``aln_flush`` one cycle late and held through the lane
       reset) is caught by the partition's flush bench. With the fix of
       DR-18 it delays the lockstep advance by one cycle after the flush
       and changes no result, record or register read at the top. Mutant 27 (a write
       into a full deskew buffer counted as an overflow in the cycle of a
       skip) survives the bench. ``make formal-deskew-induction`` proves by
       k-induction that legal inputs never reach that cycle, on a model
       with one clock
     - none
   * - DR-16, for the views that the top's flow reads
     - The partition's Liberty views that the top was built on give scalar
       checks at the input pins, written without an input slew, and no slew
       or load limit. They stay as released, so that the released layouts
       do not move. The top's routed ECO buffers every slow partition input
       at its pin, and flat timing checks both levels together with no slew
       or capacitance miss
     - In the top, 170 of the 742 partition output nets load the partition
       above 5 fF (largest 25.4 fF, ``u_chain_7/rec_data[46]``, SS
       parasitics of the release run). If you time the top on the
       partition's hand-off view, your tool reports these as capacitance
       misses at the partition pins. Flat timing with the partition's
       netlist and SPEF times them at their real loads
   * - the top's own cell count
     - 42,890 synthesized cells of its own, about three times the planned
       16,000, mainly in the ranker, the bank pipelines and the crossbar
     - none at the ports

The layout figures and views in this note are those of run 38, made from
the RTL before the fixes of DR-17 to DR-21.
