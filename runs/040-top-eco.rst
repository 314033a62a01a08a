Run 40: the top's routed ECO with the flow's cells
=================================================

Run 40 redoes the top's routed ECO on run 39's layout, in the same build
folder. ``make gds-top`` from ``dc7d569`` found synthesis, placement, the
clock tree and the route up to date and ran the ECO from the flow's routed
database (``5_3_fillcell.odb``), because its scripts had changed. Rounds 1
and 2 ran the top's ECO steps of ``dc7d569``. Round 3 started after
``27ab4ee`` had changed those steps, and read them at its start, so the
layout of this run comes from no single commit. The steps of ``b1e7e54``
behave as those of ``dc7d569`` did in rounds 1 and 2, whose retry never
found its cell.

Causes and fixes
----------------

After run 39's second round the worst path, from ``u_ranker/candidate[56]``
to ``u_ranker/list_beam[322]`` (-98.4 ps at SS), began with
``u_ranker/hold14664``, an ``HB4xp67_ASAP7_75t_R`` of 119 ps. Before round 1
that path had 70.6 ps of setup slack and 7.6 ps of hold slack at FF, read in
a scratch session on ``5_3_fillcell.odb`` and its extraction, and its nets
were within the 150 ps that the shift repair leaves alone. The ECO session
reads the database without the flow's list of cells not to use, which bars
every ``*xp*`` cell, so its repair took such delay cells (79 in round 1, 133
after round 2). The top's ECO steps now apply the list before the repairs
(``dc7d569``).

The same path read +92.7 ps on placement estimates and -98.4 ps on its own
extraction. Most of the difference sat in a few nets whose routed
capacitance was 1.6 to 2 times the estimate (``u_ranker/_13302_`` 19.5 fF
routed against 9.8 fF). Over a sample of 4,835 nets of 2 to 20 pins the
routed wire capacitance was 1.13 times the estimate (1.24 in ``u_ranker``,
1.26 in ``u_link``, median of the nets 0.98), so the estimates are not
biased as a whole, and no scaling was applied.

The incremental detailed route of each round stopped on a pin without an
access point (DRT-1231), on a cell that the ECO had not changed, and the
shared ECO script then routed every signal net again, about 65 minutes a
round. Since ``dc7d569`` the top's ECO steps destroy the wires of the nets at
that cell and at its neighbours within 2 um in the row, and route
incrementally again, twice at most. In rounds 1 and 2 the retry did not
find the cell, because the router prints the database name, whose brackets
carry backslashes, and the retry stripped them; ``27ab4ee`` takes the name as
printed.

Results
-------

ECO figures are from each round's own extraction against the sign-off
constraints, without the flat margins.

.. list-table::
   :header-rows: 1

   * - round
     - route
     - func SS setup
     - func FF hold
     - shift SS hold
     - slew
   * - run 39, round 1
     - full route after DRT-1231, 85.4 min
     - -55.0 ps, 146 endpoints
     - -7.9 ps, 18
     - -12.2 ps, 5
     - 35
   * - run 39, round 2
     - incremental, 34.7 min
     - -98.4 ps, 122
     - +9.9 ps
     - +12.7 ps
     - 8
   * - 1
     - full route after DRT-1231 at ``u_bank_3/rank_entry[16]`` SI, 75.7 min
     - -22.4 ps, 5 (``u_ranker/list_beam[80]``)
     - -13.1 ps, 21 (``u_crossbar/stage_b_data[153]``)
     - -22.3 ps, 14
     - 9
   * - 2
     - full route after DRT-1231 at ``u_crossbar/bank_record[345]`` D, 85.1 min
     - -59.9 ps, 22 (``u_ranker/list_beam[896]``)
     - -3.9 ps, 1
     - +34.2 ps
     - 25
   * - 3
     - incremental, stopped by DRT-1231 at ``u_bank_1/read_valid`` SE and
       routed again in the same session, 43.5 min, 3,128 violations left
     - -30.2 ps, 3 (``u_chain_7/scan_in[0]``)
     - +10.8 ps
     - +38.4 ps
     - 0

No ``HB*xp*`` cell was used in any round. Round 1's full route left the
ranker's paths within 22.4 ps and ``u_chain_7/scan_in[0]`` at +0.9 ps. Round
2's full route moved them again: its worst path, from
``u_ranker/candidate[30]`` to ``u_ranker/list_beam[896]``, has its launch
clock at 588.9 ps and its capture clock at 475.7 ps (39.1 ps returned as
reconvergence pessimism), against 537.3 and 471.2 ps on run 39's worst path.
A full route destroys and routes the clock nets too, so each one moves the
skew inside the ranker as well as its data wires.

Round 3 (from ``27ab4ee``'s steps) met the ranker's paths, hold in both
modes and every slew limit on its own extraction, and left setup at
``u_chain_7/scan_in[0]`` (-30.2 ps) and two more scan inputs. Its route did
not end clean. The incremental detailed route stopped 80% into its first
pass on ``u_bank_1/read_valid$_SDFF_PP0_/SE``, a cell that the round had
not changed, with no new cell within 3 um in its row. The retry found the cell, destroyed the wires of its
14 nets and routed again in the same session, but that route began with
3,128 violations, the first route's partial wires, and ended its twentieth
pass at 3,128 (646 shorts and 678 end-of-line keep-outs on M2, the rest on
M3 to M6). The Makefile took round 3's database on, so the top's
``6_final.odb`` and GDS of this run hold those violations. No sign-off was
run on them.

The scan link into ``u_chain_7`` has the same four buffers and wires as
after round 1, where it met setup by 0.9 ps. After round 3 the partition's
clock pin came 14.3 ps earlier (274.1 against 288.4 ps at SS), the mean of
the top's registers, from which the port's budget counts, 7.2 ps later, and
the input buffer beside the pin took 13.7 ps more. The tap flavours cannot
follow: every tap was RVT already, and the target of 353.9 ps lay above
every partition pin (314.1 to 341.5 ps).

A trial round from round 2's database with ``pin_access`` run for every cell
ahead of the incremental detailed route (a working tree after ``27ab4ee``,
output ``5_7_eco.odb``, outside the Makefile) repaired exactly as round 3
did and stopped on the same pin at the same point of the first pass, so
finding the access points again does not avoid the stop. The trial then
routed every net again (80.2 minutes in all, 0 violations) and read func SS
setup -37.4 ps at ``u_chain_7/scan_in[0]`` (19 endpoints), hold met in both
modes at SS and FF, and 19 slew misses. ``b1e7e54`` drops the in-session
retry, and a stop goes on to the full route as in rounds 1 and 2.

Not run on this layout: the top's sign-off and every own check that reads
the top. The layout picture in the README was drawn from this run's
``6_final.odb`` and GDS (``make pictures``, top only).

Next
----

- Keep the incremental route from stopping, so that no round routes every
  net again: each full route moved the clock skew in the ranker by tens of
  ps and the partition clock pins by up to 15 ps. The cells it stopped on in
  rounds 1 and 3 were not changed by the ECO and had no new cell within
  3 um in their row, so the router's own report of the pin's access is the
  next thing to read.
- Give the partition clock taps a later setting than RVT (a delay cell
  after the tap, or a smaller drive), so that the ECO can follow the top's
  registers after a route.
- Then ``make gds-top``, ``signoff run signoff/rxss_top.toml --record`` and
  the own checks.
