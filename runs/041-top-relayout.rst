Run 41: the top laid out again with the crossing fix
=====================================================

Run 41 lays the top out from its synthesis on, because the command
crossing (``rtl/config_crossing.sv``, DR-22) changed after run 40. The
partition is run 39's, whose inputs did not change. ``make grt-top`` and
``make gds-top`` ran from ``e7765ef`` and ``6ac65f0`` in this checkout with
the build folder of runs 39 and 40. The Makefile's three ECO rounds read the
top's ECO steps at their start: rounds 1 and 2 those of ``6ac65f0``, round 3
those of ``24bbd8e``. Round 4 was run outside the Makefile from round 3's
database with the steps of ``d496566``
(``RXSS_ECO_INPUT=5_6_eco.odb RXSS_ECO_OUTPUT=5_7_eco.odb``, as the
Makefile's loop calls them), and its result was copied to ``5_route.odb``
with the ECO stamp written for the current inputs, so that ``make gds-top``
took it to the GDS. A ``make gds-top`` from an empty build folder runs every
round with the steps of ``d496566``, which this run did not do.

Causes and fixes
----------------

The crossing's fix for DR-20 held a command that a core reset had voided
only in the cfg side's state (``LINK_RESEND``) until the cfg side no longer
saw the core in reset. A cfg reset in that time, after the core reset had
ended, cleared the state and, with the core still seen in reset, the request
toggle and the code. The core then saw a toggle change with code 0 and took
nothing. The cfg side now inverts the toggle again as soon as it reads a
void answer, and the core takes the command in its first cycle out of reset.
The cases ``cfg_reset_command/gap_6``, ``gap_16`` and ``gap_26`` fail on the
crossing of ``ceb0418`` (``SWEEP_RUNNING`` and ``DUMP_LEAVING`` read 0, no
report and no dump) and pass now. The crossing proof's new claim fails on
that crossing at step 170 and passes on the new one.

Every ECO round of run 40 stopped its incremental detailed route on a pin
without an access point (DRT-1231), and the full route from a new global
route that followed moved the clock skew. Since ``6ac65f0`` the top's ECO
destroys every signal wire and routes along the guides of the incremental
global route. No round stopped, each route ended with 0 violations in 38 to
44 minutes, and the clock paths stayed within about 1 ps from round to
round (``u_ranker/list_beam[925]`` captured at 486.6 ps after round 1 and
485.4 ps after round 2).

After round 1 the scan link from ``scan_in[7]`` to ``u_chain_7/scan_in[0]``
missed func setup at SS by 35.5 ps. The link took 266.7 ps on M6 and M7
through five buffers, 88 ps of it on one 162 um net, and the partition's
clock pin came at 340.0 ps with its tap at the slowest flavour already.
``24bbd8e`` splits link nets longer than 120 um at their midpoint, delays
the clock pin of a partition whose scan input has less than 10 ps by one
BUFx4f (R) where its latest register stays under 595 ps of insertion, and
keeps the links out of the repairs, which had rebuffered them on placement
estimates. Round 3 split 11 link nets and delayed ``u_chain_3`` and
``u_chain_7`` (pins at 369.4 and 369.2 ps), and the scan inputs met.

Round 2's setup repair made the ranker worse: after its route
``u_ranker/_22232_`` (AO221x1) drove 22.8 fF with a 292.5 ps edge, and the
path from ``u_ranker/candidate[31]`` to ``u_ranker/list_beam[925]`` missed by
50.6 ps. Round 3 repaired it on the routed parasitics.

Four pins stayed over the 320 ps slew limit after every round (338.8 to
370.4 ps at SS): the far loads of 120 to 126 um spine nets behind a BUFx6f or
BUFx10, which upsizing does not help. ``d496566`` puts a BUFx12f (R) at the
midpoint between the driver and such a pin, and round 4 left no pin over.

Results
-------

Each round's own extraction against the sign-off constraints, without the
flat margins:

.. list-table::
   :header-rows: 1

   * - round
     - steps
     - func SS setup
     - func FF hold
     - shift SS hold
     - slew
     - time
   * - before the ECO, with the flat margins
     - 
     - -47.5 ps, 9 (``u_chain_7/scan_in[0]``)
     - +0.8 ps
     - -78.2 ps, 85
     - 4
     - 
   * - 1
     - ``6ac65f0``
     - -35.5 ps, 23 (``u_chain_7/scan_in[0]``)
     - +10.0 ps
     - +2.1 ps
     - 5
     - 52.8 min
   * - 2
     - ``6ac65f0``
     - -50.6 ps, 23 (``u_ranker/list_beam[925]``)
     - +10.2 ps
     - +35.9 ps
     - 4
     - 47.4 min
   * - 3
     - ``24bbd8e``
     - +6.5 ps
     - +10.2 ps
     - +35.4 ps
     - 4
     - 54.1 min
   * - 4
     - ``d496566``
     - +6.4 ps
     - +9.9 ps
     - +35.6 ps
     - 0
     - 47.5 min

The flow before the ECO: synthesis 42,807 cells, 12.3% of the free core area
at placement (floorplan check passes), setup -60.5 ps after the clock tree's
repair, 0 overflow at global route, and a detailed route of 49.6 minutes
with 0 violations.

A sign-off run on round 3's GDS without ``drc``, the bench, coverage,
mutants and gate-level simulation passed every check but ``electrical``
(the four slew pins), ``levels`` (the partition's sign-off report was older
than the crossing change, because the partition's bench reads the top's RTL)
and ``goals`` (the bench figures, which that run did not measure).

Sign-off and own checks
-----------------------

``make gds-top`` then ran the final stage only. ``signoff run
signoff/rxss_top.toml --record -j 8`` at ``231b507`` gave SIGNOFF FAIL with
28 checks passed and one failed, ``levels``. That check read the
partition's report of its earlier ``--record`` run, which predates the
crossing change that the partition's bench also reads; the partition's
``signoff run`` at ``231b507`` (SIGNOFF PASS, 28 passed) wrote its report
into another folder. Every other check passed, ``drc``, ``lvs``, the
gate-level simulation (24 of 24 runs), ``mutants``, ``slack``,
``electrical``, ``clocks`` and ``goals`` among them. The run wrote the
top's figures into ``signoff.csv``: setup +6.4 ps at SS, hold +9.9 ps,
cell area 6,549.99 um2, 474,929 um of wire and 290.6 mW at TT (an estimate,
through the banks' typical-only view).

The own checks on the same databases, with the top's sign-off run named in
``RXSS_TOP_RUN``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, both levels
     - pass
   * - channels
     - pass, 9.83 to 10.26 um
   * - SLVT share
     - pass, 11.5% of the whole design, 20.8% of the top's own cells
   * - scan shift, both levels (12 chains)
     - pass
   * - reset, RTL and netlists
     - pass
   * - clocks over both levels
     - pass: core_clk 499.7 to 581.6 ps, skew 81.8 ps; lane clocks 131.5
       to 146.9 ps, skew at most 15.0 ps
   * - Gray buses
     - pass: write 107.6 ps, spread 8.1 ps; read 116.7 ps, spread 18.9 ps
   * - clock tree of the partition
     - pass, 196.4 to 239.4 ps, skew 43.1 ps
   * - flat func, FF
     - pass, setup +173.3 ps, hold +8.4 ps
   * - flat shift, SS and FF
     - pass, hold +19.5 ps at SS and +8.4 ps at FF
   * - flat func, SS
     - **fail**: setup -29.6 ps from ``scan_in[7]`` to the first scan flop
       of ``u_chain_7`` (``u_correlator/component[0].na7_line[511]``, SI),
       and -1.5 ps into ``u_chain_3``; hold +30.6 ps

The top's own timing reads the link into ``u_chain_7`` through the
partition view as met: the view is about 36 ps optimistic at
``scan_in[0]`` against the flat design, so the ECO's repair needs a margin
on the scan inputs that it does not have.

The databases of runs 39 to 41 were lost with the machine that held them;
run 42 builds both levels again from an empty build folder.
