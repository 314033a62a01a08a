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

The figures in this note come from the release run, a ``make signoff`` in a
clean clone of the repository. The partition was built there at commit
``8bda23b`` and signed off with its constraints. The clone was then brought
forward to ``9e265b2`` for the partition's release run, to ``c02df59`` for
the top sign-off, and to ``2809443`` for the own checks and the hand-off
views. The commits in between change only the top's flow files, the
constraints, the run records and ``signoff/pending``. The folders below are
those of the clone's ``build/``.

.. list-table::
   :header-rows: 1

   * - name used below
     - run
     - what it gives
   * - partition sign-off
     - ``signoff/rxss_chain_full``, ``signoff run`` on the partition in both
       modes, with the constraints of ``8bda23b``
     - the partition's timing, clocks, power and IR drop. SIGNOFF FAIL on
       36 slews over the limit and on shift hold at three lane-core
       crossings at TT and five at FF, which the shift constraints from
       ``9e265b2`` on no longer time (see Exceptions in shift)
   * - partition release run
     - ``signoff/rxss_chain_release``, ``signoff run --release`` on the
       partition with the constraints of ``9e265b2``
     - SIGNOFF FAIL with 25 checks passed. Slack passes in both modes at
       every corner (hold +4.2 ps at FF). Electrical fails on the 36 slews,
       and the record check reads 21 exceptions and 276 excepted endpoints
       against the 19 and 202 recorded in ``runs/signoff.csv``, because
       the two shift cuts are newer than that record
   * - top sign-off
     - ``signoff/rxss_top_full``, ``signoff run`` on the top in both
       modes, with the constraints of ``c02df59``
     - the top's timing, port register clocks, power and IR drop. SIGNOFF
       FAIL with 24 checks passed, among them slack in both modes (setup
       +2.7 ps at SS, hold +10.4 ps at FF), routing, drc and lvs. Failed
       are electrical (one slew), levels (the partition sign-off says
       FAIL) and record, and open are rtl and clocks (see Open items)
   * - own checks
     - ``make -k own-checks`` inside ``make signoff``
     - the reset checks on the RTL and on the partition's netlist passed.
       The rest had not finished when this note was written
   * - flat timing and floorplan
     - ``scripts/flat_timing.tcl`` (the sessions of ``make check-flat``) on
       both levels' sign-off netlists and SPEF, and
       ``scripts/check_floorplan.tcl`` on the top's final database, run
       apart from the own checks on the same data
     - timing across the partition pins in each mode at SS and FF, and the
       scan chain trace of the routed top
   * - flat clocks
     - OpenSTA sessions that read both levels' sign-off netlists
       (``layout/final.v``) and SPEF as ``scripts/flat_design.tcl`` does,
       with the derates removed, in each mode at SS and at FF
     - the insertion from each clock port to every register
   * - layout
     - the top's final database (``rxss_top/results/asap7/rxss_top/base/6_final.odb``)
       read back in OpenROAD, and the floorplan check of the release on
       the placed top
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
bus), and in ``shift`` cut hold at the partitions' lane-core crossings as
it does (see Exceptions in shift).

The views of the release were made by ``make handoff`` in the release
clone at commit ``2809443``, from both levels' final databases and the
sign-off parasitics of the release run, and ``make handoff-check`` passed
on them. The manifest names the commit ``2809443-dirty``, because the
clone's ``runs/signoff.csv`` was rewritten during the release run, a
record that no view is made from. The abstracts read 518.40 x 268.38 um
with 685 signal pins for the top and 102.06 x 101.52 um with 188 for the
partition, the netlists link 48,281 and 36,258 cells, and the top's GDS
holds the partition eight times.

Outline
-------

The die is 518.4 x 268.38 um. The partitions are placed in two rows of four
with 10 um channels, the north row (R0) flush west and the south row (MX)
flush east, so every partition faces the spine with its spine edge. The
eight banks stand in one row along the spine, each with its pins toward its
pipeline: banks 0 to 2 are mirrored (MY) with their pins on the east side,
and banks 3 to 7 are unrotated with their pins on the west side. The
coordinates below follow from ``flow/rxss_top/layout.tcl`` and were read
back from the release's final database (layout).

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
check of the release found 0 cells and 0 supply shapes in it. The M9 straps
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
and the partition's abstract, and were read back from the release's final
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
     - 507.1
     - 332.2
     - 52.8 ps, ``u_ranker/list_beam[403]``
   * - ``cfg_clk``
     - func
     - 88
     - 1024.8
     - 578.3
     - 6.2 ps
   * - ``scan_clk``
     - shift
     - 150
     - 909.1
     - 597.3
     - 104.3 ps, ``u_registers/cfg_rdata[30]``
   * - ``lane_rclk[i]``
     - func
     - 66 in partition i
     - 136.4
     - 81.8
     - 2.5 ps, not needed for balancing

The ``cfg_clk`` tree is about as long as the core tree, because a delay
chain balances it to the core tree for ``shift``, where both carry
``scan_clk``. The 10 ns period of ``cfg_clk`` leaves room for that in
``func``.

The insertion from each clock port to every register of both levels is
below, from the flat clocks sessions without on-chip variation. The banks
are listed apart (est.), since they are not in the skew.

.. list-table::
   :header-rows: 1

   * - clock port
     - mode
     - registers
     - SS (ps)
     - FF (ps)
   * - ``core_clk``
     - func
     - the top's own, 6,673
     - 474.2 to 572.2
     - 307.8 to 386.3
   * - ``core_clk``
     - func
     - ``u_chain_0`` to ``u_chain_3`` (north), 9,958 each
     - 460.8 to 538.4
     - 316.1 to 381.5
   * - ``core_clk``
     - func
     - ``u_chain_4`` to ``u_chain_7`` (south), 9,958 each
     - 460.6 to 538.3
     - 316.0 to 381.3
   * - ``core_clk``
     - func
     - all of the above, skew
     - 460.6 to 572.2, 111.6
     - 307.8 to 386.3, 78.5
   * - ``core_clk``
     - func
     - bank clock pins, 8 (est.)
     - 498.5 to 556.2
     - 326.4 to 374.4
   * - ``lane_rclk[i]``
     - func
     - lane registers of partition i, 605 each
     - 129.5 to 145.4, skew at most 15.9
     - 77.5 to 87.8, skew at most 10.2
   * - ``cfg_clk``
     - func
     - the top's register file, crossing and cfg reset synchronizer, 163
     - 1001.1 to 1052.0, skew 50.9
     - 566.3 to 595.8, skew 29.5
   * - ``scan_clk``
     - shift
     - the top's registers on the cfg tree, 163
     - 982.8 to 1035.2
     - 553.1 to 583.2
   * - ``scan_clk``
     - shift
     - the top's other registers, 6,673
     - 862.1 to 968.8
     - 566.9 to 652.0
   * - ``scan_clk``
     - shift
     - core registers of the partitions, 9,958 each
     - 848.5 to 935.1
     - 575.2 to 647.2
   * - ``scan_clk``
     - shift
     - lane registers of the partitions, through their ``scan_clk`` pins,
       605 each
     - 215.0 to 536.6
     - 134.8 to 355.6

The specification's limits are 600 ps of insertion and 100 ps of skew for
``core_clk`` over both levels, and 350 ps and 80 ps for each lane clock.
The lane clocks meet theirs. ``core_clk`` meets the insertion limit and
misses the skew limit by 11.6 ps at SS, because the latest of the top's own
registers sees the edge at 572.2 ps, 33.8 ps after the latest partition
register. It meets both limits at FF. In ``shift`` the lane registers of
each partition get ``scan_clk`` 0.3 to 0.7 ns ahead of its core registers,
which the lockup latches in the scan chains absorb (see Scan).

The partition's own tree, from its pins to its registers, is that of the
partition sign-off (mean at the port registers, SS and FF): ``core_clk``
218.9 and 137.8 ps, ``lane_rclk`` 136.4 and 81.8 ps, and ``scan_clk`` in
``shift`` 216.3 and 135.8 ps, with 58.1 ps of skew over its core registers
at SS. The top balances its trunk to these.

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
will see hold misses on those D pins. Without the cut the partition
sign-off read down to -13.0 ps at FF on five of them.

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
     - 289.1 (est.), of which 218.5 for the eight partitions at 27.32
       each, 54.6 for the banks (est.) and 16.0 for the top's own cells
     - 1.91% and 1.85% against 2.5% (est.)
     - top sign-off, power and ir
   * - ``rxss_chain``
     - func
     - 27.32, of which 7.97 in the clock tree
     - 0.326% and 0.334% against 0.5%
     - partition sign-off, power and ir
   * - either level
     - shift
     - not measured
     -
     - no run gives shift activity

The worst top drops lie inside ``u_chain_3`` on VDD and ``u_chain_4`` on
VSS. Added to the partition's own, they give at most 2.23% on VDD and
2.18% on VSS over both levels (est.), within the 3% rail budget.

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

The partition's chain lengths come from its placement in the release run
(``rxss_chain/flow.log``), and the top's from the floorplan check of the
release at placement, which found all 6,830 of the top's scan flops in
chains 8 to 11, each ending on a core register. ``flow/scan.tcl`` stitches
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

The open items below are those of ``signoff/pending`` at commit
``2809443``, with the figures of the release run. Each row says what it
means for you.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - what it means for you
   * - ``rxss_top:electrical:slew/*``
     - one pin over 320 ps at SS in both modes, ``place6861/Y`` at
       330.1 ps, a buffer on the static ``ctl_slot_length`` bus into
       ``u_chain_5`` to ``u_chain_7`` (top sign-off)
     - none at the ports. The bus is static during a sweep, and the top's
       timing counts with this slew
   * - ``rxss_top:clocks``
     - ``core_clk`` port skew 52.8 ps at SS against 50 ps, on
       ``u_ranker/list_beam[403]``, one of the 64 port registers
       (559.8 ps against a mean of 507.1 ps). It is 48.3 ps at TT and
       45.6 ps at FF (top sign-off)
     - the top's own timing of the port paths counts with this arrival and
       passes, so the port budgets stand
   * - ``rxss_top:rtl``
     - every output and every register's reset is proved equal to the
       RTL, but 164 of 6,975 register next states (the second stages of
       the status synchronizers in ``u_crossing`` among them) and 23 of
       1,520 partition and bank inputs (``aln_advance`` of every
       partition among them) read as different. The synchronizer cell's
       second stage holds the inverse of the RTL's ``stage2`` under that
       name (top sign-off)
     - the final netlist passes equivalence with the synthesized one and
       the netlist simulation, so nothing at the ports is known to differ
   * - ``core_clk_two_level``
     - 460.6 to 572.2 ps at SS, skew 111.6 ps, against 600 ps and
       100 ps. The eight partitions lie within 460.6 to 538.4 ps and the
       top's own registers reach 572.2 ps. At FF it is 307.8 to 386.3 ps,
       skew 78.5 ps (flat clocks, read as ``make check-flat-clocks`` reads
       it)
     - none at the ports. Your tree balances to the port register means
       under Clocks
   * - ``flat_timing``
     - ``func`` at SS misses setup by 7.2 ps and 2.4 ps on two paths from
       ``scan_in[7]`` and ``scan_in[5]`` to the first scan flop of
       ``u_chain_7`` and ``u_chain_5``, with hold +7.5 ps. ``func`` at FF
       passes (hold +2.9 ps). ``shift`` misses hold by 21.9 ps at SS on 22
       endpoints, none of them across a partition pin, and by 8.7 ps at
       FF on 4, the worst from ``scan_in[0]`` to the first scan flop of
       ``u_chain_0`` (flat timing)
     - in ``func`` those two scan inputs have up to 7.2 ps less than their
       0.45 ns budget. In ``shift`` hold ``scan_in`` at least 8.7 ps past
       the edge instead of 0, and note that shift hold inside the block is
       not yet met flat
   * - ``floorplan_check``
     - on the routed top every layout item passes, but the chain trace
       finds 0 flops in chains 8 to 10, because a hold buffer
       (``HB4xp67``) now follows ``scan_in[8]`` and the trace looks
       through ``BUF`` cells only. Chain 11 reads 1,706 flops with core
       ends. On the placed top every chain passed (flat timing and
       floorplan)
     - none at the ports. The scan chains are as listed under Scan
   * - ``rxss_chain:electrical:slew/*``
     - 36 pins over 320 ps at SS (worst ``u_deskew/_6464_/A``, 335.3 ps),
       33 at TT and 40 at FF (partition sign-off and partition release
       run)
     - none at the ports. Every one lies inside the deskew buffer, at most
       15.3 ps over, and the partition's timing counts with these slews

The release run also failed two checks that ``signoff/pending`` does not
list. The top's levels check fails because the partition sign-off says
FAIL, and the record check of both levels fails because ``runs/signoff.csv``
still holds the figures of earlier layouts (the top's setup slack, for
example, is recorded as -99.3 ps). Neither changes what you see at the
ports.

Two more items do not change what you see at the ports either. Mutants 6
and 27 of the partition have no test that catches them yet, and the top's
own cell count (48,265 placed cells in the top sign-off) is about three
times the planned 16,000.
