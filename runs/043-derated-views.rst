Run 43: derated partition views and strong scan links
=====================================================

Run 43 builds both levels of the current RTL from an empty build folder on
a new machine, with partition views that carry the constraints' derates in
their setup and hold checks (``b356a4d``), and works on the two scan links
that flat timing of run 42 read as missing. Every stage ran from the
Makefile's targets (``make route-chain``, ``make views-chain``, ``make
signoff-chain``, ``make gds-top``). The top's ECO loop was stopped twice
after its first round, each time on a reading of flat timing, and the
scripts were changed before it ran again (``1b47730``, ``af0f97e``). Flat
timing of each round was read in scratch sessions with the project's own
flat timing script (``scripts/flat_timing.tcl``) on the round's database,
written as a netlist without its physical-only cells, and the extraction
that the next round made of it, beside the partition's sign-off netlist and
parasitics.

Partition
---------

``make route-chain`` took 83 minutes (14:41 to 16:04 UTC), ``make
views-chain`` 4 minutes more. The layout equals run 42's: 112,965 um of
wire after the detailed route, one ECO round with no miss, and the flow's
final report at setup +71.0 ps at SS and hold +8.4 ps at FF. ``make
signoff-chain`` gave SIGNOFF PASS with 28 checks passed: setup +67.0 ps,
hold +8.4 ps, 6,242.2 um2 of cells, 113,160 um of wire, 27.515 mW, the same
figures as run 42.

The views
---------

``write_timing_view`` (``scripts/level_views.tcl``) raises every input's
setup and hold checks by what the derates take from its worst path to each
capture clock, counted from the input pin, read with the derates and again
without them. In each of the three views 431 of the 432 constraint tables
were raised. The one left is the hold check of ``rst_core_n`` against
``lane_rclk``, which the partition's constraints cut as a false hold path,
so the level has no timed path to derate. At ``scan_in[0]`` the slow view
now gives setup 8.78 ps (rising) and 39.15 ps (falling) and hold 62.26 and
42.44 ps, where run 42's gave -8.63, 20.01, 44.48 and 22.90 ps. Flat timing
of run 42 read 36.0 ps of setup through that pin. The views also record the
partition's 10,026 core_clk registers and their mean arrival from the clock
pin, 201.4 ps at SS.

Top
---

``make gds-top`` on the new views: synthesis 42,823 cells, 12.2% of the
free core area at placement (floorplan check passes), 0 overflow at global
route, and a detailed route of 23 minutes with 0 violations (470,734 um).

Flat timing of the routed top before its ECO, on the extraction of the
first round, read -120.5 ps at SS from ``scan_in[7]`` into ``u_chain_7``.
The link was buffered to 232 ps at the pin, and the partition's first hold
buffer (HB4xp67) took 190.1 ps behind a link buffer that drove the pin from
100 um away; the top's own timing read -111.8 ps on the same link with its
25 ps flat margin.

First round, ``b356a4d``: stopped after 10 minutes, because its order put
the partition input buffers after the link upsizing and would have left
that pin without one.

First round, ``1b47730`` (30.4 minutes): every partition ``scan_in[0]``
pin took a buffer at its edge, 10 link nets over 120 um were split, 33 link
buffers became BUFx12f (SLVT), and ``u_chain_7``'s clock pin took one
BUFx4f. Flat timing of the result at SS:

- ``scan_in[7]`` into ``u_chain_7``: -19.6 ps. The link took 227.2 ps from
  the port to the output of the pin buffer through five link buffers and
  the pin buffer, all BUFx12f (SLVT), 21.5 to 44.6 ps each; the HB4xp67
  inside took 106.1 ps.
- ``scan_in[3]`` into ``u_chain_3``: +1.0 ps; ``scan_in[6]`` into
  ``u_chain_6``: +20.7 ps.
- the worst path of the top, ``u_ranker/list_beam[598]``: -47.0 ps, as in
  the top's own timing of the same round.
- core_clk over both levels: 504.5 to 586.8 ps, skew 82.4 ps
  (``scripts/clock_tree.tcl`` on the same netlists and parasitics), with
  ``u_chain_7``'s registers at 521.7 to 576.9 ps.

The mean core_clk arrival over both levels in that flat session was
543.6 ps, and 544.0 ps over the top's registers alone. The ECO's estimate
of it from the partition pins and the views' mean gave 532.2 to 539.8 ps.
Flat timing counted the port delays from a register of ``u_chain_2``, whose
late arrival is 583.4 ps: the launch follows the chosen register's late
arrival, not the mean, so the estimate does not give the reference's
shift, and the 25 ps floor of the margin held in every round.

Second round, ``1b47730``: stopped, because insert_buffer appends a number
to a buffer's name and the test for an existing pin buffer did not match
it, so the round put a second buffer in front of each of the eight
``scan_in[0]`` pins.

Third loop, ``af0f97e``, rounds taken in the Makefile's loop. Figures from
each round's own extraction in the top's timing (with the flat margin), and
flat timing at SS of the round's database on the next round's extraction:

.. list-table::
   :header-rows: 1

   * - round
     - top func SS setup
     - flat ``scan_in[7]``
     - flat ``scan_in[3]``
     - flat worst
   * - 1 (34.6 minutes)
     - -72.4 ps, 92 (``u_ranker/list_beam[663]``)
     - -28.0 ps
     - +0.5 ps
     - -72.4 ps (the same path); -50.8 ps from ``u_sweep`` into
       ``u_chain_7/slot_length[1]`` through a new pin buffer driven over
       a long net
   * - 2 (31.4 minutes)
     - -47.2 ps, 28 (``u_ranker/list_beam[663]``)
     - -20.6 ps
     - +3.2 ps
     - -47.2 ps (the same path)
   * - 3 (29.8 minutes)
     - -39.3 ps, 18 (``u_ranker/list_beam[663]``)
     - -29.0 ps
     - -2.0 ps
     - -39.3 ps (the same path)
   * - 4 (27.3 minutes)
     - -47.0 ps, 28 (``u_ranker/list_beam[663]``)
     - -28.2 ps
     - +0.2 ps
     - -47.0 ps (the same path)

The loop ended after its fourth round with 28 misses, and ``make gds-top``
wrote the final database and GDS of that round; no sign-off was run on it.

The links are held out of the repairs, but every round routes every signal
net again, and the link into ``u_chain_7`` moved by 7 to 8 ps from round
to round. The top's own misses are the ranker's paths, as in run 42's
rounds.

Round 1 buffered every ``scan_in[0]`` pin, split 2 link nets over 200 um,
made 33 link buffers BUFx12f (SLVT) and delayed ``u_chain_7``'s clock pin by
one BUFx4f. In round 1 the link into ``u_chain_7`` took 234.4 ps to the pin
through four link buffers and the pin buffer, the last two stages 82.4 and
48.5 ps behind nets of 38.1 and 22.5 fF; the flop's clock came at 502.1 ps
against the reference register's 584.5 ps.

The partition's hold buffers behind ``scan_in[0]``
--------------------------------------------------

Read in scratch sessions on the routed partition with its extraction and
its own sign-off constraints, the path from ``scan_in[0]`` through the
HB4xp67 and the three BUFx2 to the first scan flop has func hold slack of
+114.0 ps at SS and +53.0 ps at FF, with the buffers taking 149.9 ps and
73.5 ps (rising). The shift constraints time no path from that port. The partition's
constraints therefore do not ask for all of the 206 ps that flat timing
reads through them at SS. Which step of the partition's flow put them in
has not been read.

At the top the same buffers serve the short links and hinder the long
ones. Flat hold from each ``scan_in`` port to its partition's first scan
flop, on the first round's database of the second loop (``1b47730``):

.. list-table::
   :header-rows: 1

   * - port into partition
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - shift FF
     - +3.9
     - +24.8
     - +54.6
     - +99.0
     - +11.7
     - +55.4
     - +91.4
     - +122.7
   * - shift SS
     - +48.0
     - +84.4
     - +113.0
     - +170.6
     - +68.1
     - +118.6
     - +156.7
     - +187.8
   * - func FF
     - +54.5
     - +75.4
     - +105.2
     - +149.7
     - +62.3
     - +106.0
     - +142.0
     - +173.3

The west partitions (``u_chain_0``, ``u_chain_4``) need most of the
padding in shift at FF, and the east ones (``u_chain_3``, ``u_chain_7``),
whose setup misses, need none of it. Since one hardened partition stands in
all eight places, taking the padding out of the partition would leave the
hold on the short links to the top's ECO, which can pad them at the top.
