Run 45: the top's ECO with rewired nets on estimates and threshold swaps that keep the wires
==========================================================================================

Run 45 lays out the top again in run 44's build folder, on run 44's
partition (its routed layout, views and sign-off are unchanged), from the
flow's routed top database of run 44 (``5_3_fillcell.odb``), with the
Makefile's targets alone: ``make gds-top`` twice (at ``feb5c04``, stopped in
its second round, then at ``afe5ee5``, which ran to its end), then ``make
signoff-top`` and the own checks that read the top. The layout of this run
is that of ``afe5ee5``.

Causes read on run 44's first round
-----------------------------------

Scratch sessions on run 44's first-round database (``5_4_eco.odb``) and its
extraction read three faults of the top's ECO:

* The 57 pins over the slew limit were all inputs of the buffers that the
  round put beside partition pins
  (``u_chain_*_ctl_*_input_buffer/A``, up to 1,034.7 ps at SS), and the
  worst setup miss (-53.3 ps, ``u_sweep/ctl_slot_length[11]`` to
  ``u_chain_7``) ran through one of them with 335.2 ps of wire delay. The
  incremental global route had given those nets new guides on the low
  layers: 44 to 100% of their guide length on M1 to M3, against 2% in the
  flow's route (``net6967``, 227 um: 61 M2 and 28 M3 guides, where the
  flow's route had 220.9 um of M6).
* The round's database held 80 nets of two pins or more without wires
  (``5_3_fillcell.odb``: none), clock nets among them. ``repair_timing
  -sequence vt_swap`` destroys the wires of the nets at each cell that it
  swaps (a scratch session on ``5_3_fillcell.odb``: 2 swaps, 4 nets left
  without wires); ``swapMaster`` of the database alone keeps them. The
  round's final figures came from the extraction made before the swaps, so
  they did not show it. No sign-off had read such a database.
* The repair read the nets that the buffers at the partition pins had
  rewired with the parasitics of their old connections: the ECO read the
  round's extraction again after inserting those buffers, and a net that
  keeps its name when a buffer takes over some of its loads kept its old
  extraction, which does not reach the new loads. The repair therefore saw
  those buffers within the slew limit. Found after the first loop below.

Mends
-----

``feb5c04``:

* ``route_long_nets`` (``flow/rxss_top/route_eco_rxss_top.tcl``): a net of
  the round (no wire when the round routes, clock nets aside) that spans
  80 um or more, with a third of its guides on M1 to M3, gets trunk guides
  on M6 and M7.
* ``eco_after_route`` decides the threshold swaps in the session as before
  and writes them into a copy of the round's output read with
  ``odb::read_db``, and checks that the count of nets without wires stays
  the same.
* The ECO loop runs at most three rounds, stops after a round that leaves
  no fewer misses than the best round before it, and hands on the round
  with the fewest misses. The top's rounds run on 14 threads.

``afe5ee5``:

* The nets whose pins the ECO's first steps changed are left out of the
  extraction that the repair reads (``spef_without_rewired_nets``), so they
  keep placement estimates.
* ``route_long_nets`` takes only nets of 150 um and more: with 80 um, 83
  nets (11,482 um of span) took trunks in the M6 rows of the scan links to
  the east partitions, and the link from ``scan_in[7]`` to ``u_chain_7``
  took 296.7 ps at SS against 235.0 ps in run 44's first round.

ECO rounds
----------

Figures from each round's own extraction against the sign-off constraints,
without the flat margins (``eco: after`` lines of the round's log).

.. list-table::
   :header-rows: 1

   * - round
     - time
     - cells new or resized
     - func SS setup
     - slew
     - shift hold
     - misses
   * - ``feb5c04``, 1
     - 48.7 min (route 33.9)
     - 282
     - -81.9 ps, 1 (``u_chain_7/scan_in[0]``)
     - 53
     - SS -5.3 ps (2), FF -2.5 ps (1)
     - 110
   * - ``afe5ee5``, 1
     - 42.0 min (route 27.9)
     - 340
     - -101.2 ps, 28 (``u_ranker/list_beam[897]``)
     - 30
     - SS -3.1 ps (2), FF -1.9 ps (1)
     - 91
   * - ``afe5ee5``, 2
     - 41.6 min (route 27.2)
     - 44
     - -32.0 ps, 1 (``u_chain_7/scan_in[0]``)
     - 32
     - met
     - 65
   * - ``afe5ee5``, 3
     - 48.3 min (route 32.2)
     - 32
     - -28.7 ps, 1 (``u_chain_7/scan_in[0]``)
     - 0
     - met (SS +36.2 ps, FF +8.5 ps)
     - 1

``feb5c04``'s second round was stopped to start again at ``afe5ee5``. In
``afe5ee5``'s first round the repair read 164 rewired nets on estimates and
buffered the long ``ctl_*`` nets; 2 nets took trunks. Its route moved the
ranker: the path from ``u_ranker/candidate[33]`` to
``u_ranker/list_beam[897]`` ran through the new net ``u_ranker/net14314``
(32 pins, 80.9 um across, 259 um of wire, of it 96 um on M2 and M3), with a
443 ps edge at SS and 148 ps of wire delay. The second round repaired the
ranker on the routed wires and split three ``test_mode`` nets; its route
left 32 pins over the slew limit, the far loads of the ranker's
``OA211x2`` select nets, which the third round split (13 nets). Every round
routed every signal net again along its guides, with 0 violations. The
third round swapped no cell, since its only miss is the scan link.

The loop ended with the third round's database (1 miss), which ``make
gds-top`` took on to the final stage at 00:12 UTC.

The miss that stays is the scan link from ``scan_in[7]`` to the first scan
flop of ``u_chain_7``: the port delay of 450 ps counts from a register whose
late clock edge comes at 572.6 to 580.7 ps at SS, the link takes 235 to
297 ps to the partition pin through five BUFx12f (SLVT) on M6 and M7, and
the partition view asks 39.2 ps of setup there against a clock pin at 320
to 364 ps. The ECO's one delay buffer on ``u_chain_7``'s clock pin is all
that the paths which ``u_chain_7`` launches allow (``scan_out`` among them).

Sign-off and own checks
-----------------------

``make signoff-top`` (started 00:20 UTC) found every stage up to date and
ran ``signoff run`` (finished at 01:40 UTC, about 80 minutes, 76 of them in
``drc``): SIGNOFF FAIL, 28 checks passed, ``crossings`` among
them (7 of 7 items), ``lvs``, ``ir``, ``gatesim``, ``mutants``, ``electrical``
(no pin over a slew or capacitance limit) and ``sdc``. ``slack``:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 585 s
           fail setup/func/SS: -0.029254 ns (at least 0), scan_in[7] to u_chain_7/scan_in[0]; 1 of 15112 endpoints miss, by 0.02925 ns in all

The worst slack of each mode and corner in its reports: func setup SS
-29.3 ps, FF +169.1 ps; func hold SS +36.2 ps, FF +10.6 ps; shift hold SS
+36.2 ps, FF +9.7 ps. The miss is listed in ``signoff/pending``.
``record`` fails as a consequence: the top's setup slack (-0.029254 ns) is
not within 0.02 ns of run 42's recorded +0.006425 ns. ``--record`` was not
run, since this top does not pass; the row stands in ``signoff/pending``.

Own checks on this top (targets of ``make own-checks``, run beside the
sign-off; the flat checks, clocks and Gray buses again once the sign-off had
written its netlist, which they read):

* ``make check-flat``: func at SS fails, setup -39.3 ps from ``scan_in[7]``
  into the first scan flop of ``u_chain_7`` and -6.7 ps from ``scan_in[3]``
  into ``u_chain_3`` (hold +30.6 ps); func at FF passes (setup +157.4 ps,
  hold +8.4 ps); shift at SS passes (hold +18.0 ps); shift at FF fails, hold
  -1.8 ps from ``scan_in[0]`` into the first scan flop of ``u_chain_0`` (2
  endpoints, -2.3 ps in all). No pin over its slew limit.
* ``make check-flat-clocks``: PASS, core_clk 509.1 to 581.7 ps, skew
  72.6 ps.
* ``make check-gray``: PASS, 16 buses within 800 ps and 200 ps.
* ``make check-scan``: PASS, 4 partition chains and 12 top chains.
* ``make check-reset-netlist``: PASS for the partition's netlist (3 of 3)
  and for the top's netlists.
* ``make check-floorplan``, ``make check-slvt`` (11.5% over the design,
  20.7% of the top's own cells), ``make check-channels`` (9.83 to 10.26 um):
  PASS.

``check-clock-tree`` and ``check-reset`` read the partition and the RTL,
which are those of run 44, where they passed; they were not run again.
``.ci/run`` in a clean clone with an empty HOME at ``6d0d006``: 7 passed,
0 failed.

Scratch reads
-------------

A full global route of the flow's routed top (``5_3_fillcell.odb``, every
signal wire destroyed, the top's layer adjustments and arguments, one
thread) took 1,792 s of pin access and 175 s of routing, and gave 7,435 of
49,413 signal nets and 227 of 681 clock nets other guides than the flow's
route had. It was read as a candidate for the rounds' global route, which
it did not become.
