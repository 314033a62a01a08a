RXSS release notes
==================

Release 1.1, not released
-------------------------

Release 1.1 was cut as the receive sector-sweep engine built by ``make
signoff`` from commit ``89a0008``. Its ``make signoff`` run gives SIGNOFF
PASS at both levels, the partition ``rxss_chain`` and the top ``rxss_top``,
every own check passes, and the record runs pass. ``signoff run --release``
was not run on its databases, and the RTL was changed after it to fix DR-17
to DR-21, so 1.1 was never released. It contains the RTL frozen at ``aa377a4`` with the three
changes after the freeze that the README lists, the constraints of both
levels and modes, the flow of both levels through GDS with their routed
ECOs, the testbench and its cases, the own checks, the formal proofs, the
scripts of the hand-off views and the layout pictures, and the documents.
Layouts, views and reports are generated and are not part of the commit.
``make signoff`` rebuilds both levels from it, and ``make handoff`` writes
the views for chip integration from the databases that it leaves.

Changes from 1.0
~~~~~~~~~~~~~~~~

The RTL and the constraints are those of 1.0. The layouts of both levels
were rebuilt, and the checks and views changed as follows:

- Both stages of every synchronizer cell are read through inverters, so the
  layout holds the RTL's value under each register name, and the top's
  layout-to-RTL comparison passes (``aea831b``).
- The partition is repaired at global route with 20% margins on slew and
  capacitance and has a routed ECO, routed again in full from a new global
  route (``89a7f78``). Its 36 pins over the slew limit are gone.
- The top's register tree keeps off the far side of the banks, and its
  routed ECO balances the partition clock pins by tap threshold flavour
  (``ccdba61``). The core_clk port skew went from 52.8 to 8.6 ps, and the
  core_clk skew over both levels from 111.6 to 74.5 ps.
- The top's routed ECO buffers every partition input whose edge exceeds
  250 ps at SS (60 ps on ``scan_in[0]``) beside its pin, and upsizes the
  drivers of pins still over the slew limit (run 37).
- Flat timing opens the clock gates before it reads the constraints, takes
  its port reference over every register, and fails on any pin over its
  slew or capacitance limit.
- The partition's clock tree check reads the sign-off parasitics. It read
  placement estimates before, so its earlier figures were not routed
  figures.
- The floorplan check traces the scan chains through hold buffers.
- ``make pictures`` draws the layout pictures by script.
- The hand-off Liberty of both levels states a 320 ps slew limit on every
  input pin and a 5 fF load limit on every output pin, and the hand-off
  constraints come also as one stand-alone file for each level, mode and
  corner, with the port references as numbers. ``make handoff`` checks
  both.

No commit after the flow of run 37 (``953c80b``) changes an input of either
layout.

Release run
~~~~~~~~~~~

The release run (run 38) was made in a clean clone of
commit ``89a0008`` with an empty build folder.

#. ``make signoff`` built both levels, ran ``signoff run`` on each and ran
   the own checks. It took 260 minutes and exited 0.
#. ``make handoff`` wrote the views for chip integration from the same
   databases and read them back.
#. ``signoff run --record`` renewed the record of each level's figures in
   ``runs/signoff.csv`` (the partition's were unchanged).
#. ``signoff run --release`` was not run.

.. list-table::
   :header-rows: 1

   * - run
     - ``rxss_chain``
     - ``rxss_top``
   * - ``make signoff`` (sign-off inside it)
     - SIGNOFF PASS, 28 passed (lock included); not applicable: frozen,
       macros, antenna, rebuilt, levels, faults
     - SIGNOFF PASS, 30 passed (lock included); not applicable: frozen,
       antenna, rebuilt, faults
   * - ``signoff run --record``
     - SIGNOFF PASS, 27 passed; not applicable: frozen, macros, antenna,
       rebuilt, levels, faults, record
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       faults, record
   * - ``signoff run --release``
     - not run
     - not run
   * - own checks (``make -k own-checks`` inside ``make signoff``)
     - reset checks on the RTL and the netlist, scan shift (4 chains),
       clock tree, floorplan (57.4% at placement) pass
     - reset checks on the RTL and the netlist, scan shift (12 chains),
       floorplan, Gray buses, SLVT share, channels, core_clk and lane_rclk
       over both levels, and flat timing at SS and FF in both modes pass
   * - ``make handoff``
     - ``handoff-check: PASS``, 14.5 minutes, the manifest at ``89a0008-dirty``
       (see run 38)
     - as for the partition, one run over both levels

Figures
~~~~~~~

From the release run (run 38), at SS with 5% derates unless stated. Figures
through the banks rest on their typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``rxss_chain``
     - ``rxss_top``
   * - setup, worst of modes at SS
     - 1.0 GHz
     - +34.4 ps
     - +9.9 ps
   * - hold, worst of modes and corners
     - met
     - +8.0 ps
     - +10.7 ps
   * - slew
     - 320 ps
     - no pin over at any corner, worst 272.0 ps at SS
     - no pin over at any corner, worst 315.4 ps at SS
       (``u_link/_8871_/C``)
   * - core_clk port skew at the port registers, SS
     - 50 ps
     - 17.0 ps
     - 8.6 ps
   * - static IR drop, VDD / VSS
     - 0.5% / 2.5% a level
     - 0.38% / 0.37%
     - 1.92% / 1.86%
   * - power, workload at TT
     - none
     - 27.43 mW
     - 290.0 mW (partitions 219.5 mW, banks 54.6 mW, an estimate, the
       top's own cells 16.0 mW)
   * - outline
     - 10,400 / 139,500 um2
     - 10,361 um2
     - 139,128 um2
   * - cells, synthesized and in the routed layout
     - about 26,000 / 16,000
     - 32,563 and 36,545
     - 42,890 and 48,341 (291,384 over both levels, buffers and ties
       aside)
   * - route and drc violations
     - 0
     - 0 and 0
     - 0 and 0
   * - bench, coverage of lines and branches
     - 90%
     - 12 of 12 runs; 100% and 98.2%
     - 12 of 12 runs; 100% and 99.5%
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 20 of 20
   * - report latency, lane rate, deskew tolerance
     - 2,200 cycles, 14.08 Gsample/s, 32 samples
     - the top's bench
     - 47 cycles, 14.08 Gsample/s, 39 samples
   * - core_clk insertion and skew over both levels (flat, SS)
     - 600 ps, 100 ps
     - 196.0 to 249.7 ps inside the partition, skew 53.7 ps (limit 250 ps)
     - 483.1 to 557.6 ps, 74.5 ps
   * - lane_rclk insertion and skew (SS)
     - 350 ps, 80 ps
     - 127.3 to 143.5 ps, 16.1 ps
     - 127.8 to 144.7 ps, at most 16.7 ps (flat)
   * - Gray buses, worst delay and spread (flat, SS)
     - 800 ps, 200 ps
     - at the top
     - write 113.1 ps and 11.9 ps, read 120.5 ps and 21.3 ps
   * - flat timing, worst setup and hold
     - met
     - at the top
     - func setup +13.2 ps at SS, hold +8.0 ps at FF; shift hold +20.3 ps
       at SS, +8.0 ps at FF; no pin over its slew or capacitance limit
   * - SLVT share
     - 32%
     - 10.6%
     - 20.9% of the top's own cells, 12.0% overall
   * - channels between partitions
     - 12 um
     - at the top
     - 9.83 to 10.26 um

Open items
~~~~~~~~~~

``signoff/pending`` is empty. These items are open in 1.1, each with its
cause. DR-17 and DR-18 were fixed in the RTL after 1.1, together with three
more faults (DR-19 to DR-21); the README lists the commits.

DR-17, a start right after the disarm
   A start taken in the cycle after the chains are disarmed leaves the top's
   credit count two above a partition's deskew buffer. A later field then
   advances the chain past its last entry, and a window can skip the chain
   in the cycle of a write into its full deskew buffer. The start command's
   crossing waits for no core state, so a host that keeps the interface
   rules reaches the case through the register port alone. A simulation of
   the whole top driven only at its ports shows it: chain 0 loses a field
   (``CHAIN_FLAGS`` 000001 where the specification expects 000000). Not
   fixed in 1.1.

DR-18, a lane reset in the window's closing cycle
   A lane reset whose flush reaches the top in the cycle that the marker
   window closes, while another chain shows no marker, starts the reset
   chain with a count of zero and stalls the field for ``DROP_CYCLES``,
   which overflows the deskew buffers of the early chains. The
   specification drops the reset chain at once (the specification,
   Skipping and dropping). It was reached in a simulation of the top on
   ``1c30f99``. The reference model refuses a reset before the window of
   slot 0, so no case in ``tests/cases`` covers it. Not fixed in 1.1.

Partition mutants 6 and 27
   Each differs from the RTL only in one of the two faulty cases, where the
   RTL departs from the specification and the mutant does not (mutant 6 in
   the case of DR-18, mutant 27 in that of DR-17). No case that follows the
   specification can catch them, and no proof can show them unreachable.
   The partition's mutation run still counts 28 of 30 and 18 of 20, above
   the specification's 26 of 30 and 14 of 20.

DR-16, for the views that the top's flow reads
   The partition's Liberty views that the top is built on give scalar
   checks at the input pins, written without an input slew, and no slew or
   load limit. They stay as released, so that the released layouts do not
   move. The top's routed ECO buffers every slow partition input at its
   pin, and flat timing checks both levels together, but the top's stages
   before the routed ECO do not see those edges. The hand-off Liberty of
   both levels states the limits. In the top, 170 of the 742 partition
   output nets load the partition above 5 fF (largest 25.4 fF,
   ``u_chain_7/rec_data[46]``, SS parasitics). Flat timing checks them at
   their real loads with no slew or capacitance miss, but a tool that times
   the top on the partition's hand-off view will report them.

The top's own cell count
   The top has 42,890 synthesized cells of its own, about three times the
   planned 16,000, mainly in the ranker, the bank pipelines and the
   crossbar (the record of run 2). Sign-off's size check passes on it.

Release 1.0, the earlier release, not signed off
------------------------------------------------

Release 1.0 is the receive sector-sweep engine as built by ``make signoff``
from commit ``c02df59``: the RTL frozen at ``aa377a4`` with the changes
listed in the README, the constraints of both levels and modes, the flow of
the partition ``rxss_chain`` and of the top ``rxss_top`` through GDS, the
testbench and its cases, the own checks, the formal proofs and the documents.
Layouts, views and reports are generated and are not part of the commit:
``make signoff`` rebuilds both levels from it, and ``make handoff`` writes the
views for chip integration from the databases that it leaves.

1.0 is not signed off. Neither level gives SIGNOFF PASS, and the items that
remain open are listed below with their cause.

Release run
~~~~~~~~~~~

The release run was made on this machine in a clean clone of the repository
with an empty build folder.

#. ``make signoff`` was started at commit ``8bda23b``. While the partition was
   being built, the clone was fast-forwarded to ``c02df59``, before the top's
   flow began. The commits in between change only the top's ECO script, the
   shift constraints of both levels and ``signoff/pending``; none is an input
   of the partition's flow, so its stamps kept it, and the top was built
   wholly at ``c02df59``. The partition's sign-off inside ``make signoff``
   therefore read the partition's shift constraints of ``8bda23b``.
#. The record of the partition's exception counts in ``runs/signoff.csv``
   was renewed (``signoff run --only exceptions --record``), and that of the
   top's main figures (````signoff run --only bench,size,placement,routing,exceptions,slack,power --record````).
#. ``signoff run --release`` was run at each level on the same databases.

.. list-table::
   :header-rows: 1

   * - run
     - ``rxss_chain``
     - ``rxss_top``
   * - ``make signoff`` (sign-off inside it)
     - SIGNOFF FAIL, 25 passed; slack (shift hold -13.0 ps at FF on a
       lane-to-core D pin, cut since by constraint) and electrical
     - SIGNOFF FAIL, 24 passed; electrical (one slew of 330.1 ps), levels
       (the partition's verdict) and record (run 32's figures); open: rtl
       and clocks
   * - ``signoff run --release``
     - SIGNOFF FAIL, 26 passed; electrical
     - SIGNOFF FAIL, 24 passed; electrical (the same slew), levels (the
       partition's verdict), record (``timed_endpoints`` 29,854 against
       27,758, a figure of the constrained check, which the record run left
       out), and clocks and rtl, which a release may not leave open
   * - own checks (``make -k own-checks``, the checks after the reset checks run in
       parallel by hand to finish in time)
     - reset checks on RTL and netlist, scan shift (4 chains), core_clk
       tree (157.1 to 198.9 ps), floorplan (57.4% at placement) pass
     - reset checks on RTL and netlist pass; scan shift (12 chains),
       Gray buses, SLVT share, channels, lane clocks pass; flat timing and
       core_clk over both levels fail; the floorplan check failed on chains 8
       to 10, a fault of its own trace (``7576f5c``)

Figures
~~~~~~~

From the release run, at SS with 5% derates unless stated. Figures through
the banks rest on their typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``rxss_chain``
     - ``rxss_top``
   * - setup, worst of modes at SS
     - 1.0 GHz
     - +33.0 ps
     - +2.7 ps
   * - hold, worst of modes and corners
     - met
     - +4.2 ps
     - +10.4 ps
   * - slew
     - 320 ps
     - 36 pins over at SS, worst 335.3 ps
     - one pin, 330.1 ps
   * - core_clk port skew at the port registers
     - 50 ps
     - 44.5 ps
     - 52.8 ps at SS, ``u_ranker/list_beam[403]``
   * - static IR drop, VDD / VSS
     - 0.5% / 2.5% a level
     - 0.33% / 0.33%
     - 1.91% / 1.85%
   * - power, workload at TT
     - none
     - 27.32 mW
     - 289.1 mW (banks 273.1 mW, an estimate)
   * - outline
     - 10,400 / 139,500 um2
     - 10,361 um2
     - 139,128 um2
   * - cells, synthesized and placed
     - about 26,000 / 16,000
     - 32,545 and 36,258
     - 42,816 and 48,265 (291,166 over both levels)
   * - route and drc violations
     - 0
     - 0 and 0
     - 0 and 0
   * - bench, coverage of lines and branches
     - 90%
     - 25 of 25; 100% and 98.2%
     - 25 of 25; 100% and 99.5%
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 20 of 20
   * - report latency, lane rate, deskew tolerance
     - 2,200 cycles, 14.08 Gsample/s, 32 samples
     - the top's bench
     - 47 cycles, 14.08 Gsample/s, 39 samples
   * - core_clk insertion and skew over both levels (flat, SS)
     - 600 ps, 100 ps
     - 157.1 to 198.9 ps inside the partition
     - 460.6 to 572.2 ps, 111.6 ps
   * - lane_rclk insertion and skew (flat, SS)
     - 350 ps, 80 ps
     - at the top
     - 129.5 to 145.4 ps, 15.9 ps
   * - Gray buses, worst delay and spread (flat, SS)
     - 800 ps, 200 ps
     - at the top
     - write 146.3 ps and 17.8 ps, read 121.6 ps and 20.9 ps
   * - flat timing, worst setup and hold
     - met
     - at the top
     - func -7.2 ps setup at SS; shift -21.9 ps hold at SS, -8.7 ps at FF
   * - SLVT share
     - 32%
     - 10.6%
     - 20.9% of the top's own cells, 12.0% overall
   * - channels between partitions
     - 12 um
     - at the top
     - 9.83 to 10.26 um


Open items
~~~~~~~~~~

The rows of ``signoff/pending`` as the release run left them, key first,
each with its figure and cause:

``rxss_top:electrical:slew/*``
   release run: one pin over 320 ps at SS, place6861/Y at 330.1 ps, in func and shift; the routed ECO met slew with a 15% margin on its own extraction, which reads this net lighter than sign-off

``rxss_top:clocks``
   port skew of core_clk at the port registers 52.8 ps at SS against 50 ps, on u_ranker/list_beam[403] (one of 64 port registers, 0.5598 ns against a mean of 0.5071 ns, release run; run 34: 54.9 ps). The ranker's leaves end about 50 ps after the mean of the top's registers once routed, where the tree stage balanced them on placement parasitics; TT and FF pass

``rxss_top:rtl``
   release run: resets and outputs now pass (both reset synchronizer stages clear on reset and are read through inverters, the sweep control's arrays keep one word per chain, and cfg_rdata keeps one flop a bit). Still different: 164 register next states, the second stages of the status synchronizers u_crossing.g_status[*].u_status_sync and u_crossing.answer_toggle and answer_refused among them, and 23 partition inputs (aln_advance of every partition and others). The synchronizer's second stage takes the first stage's QN, so the cell holds the inverse of the RTL's stage2 under that name, as the reset synchronizer did; the same wrapper passes in the partition, and a fix with inverters needs both levels rebuilt. equiv and gatesim pass

``core_clk_two_level``
   own check (make check-flat-clocks): release run, core_clk reaches the registers of both levels 460.6 to 572.2 ps after the port at SS, within the 600 ps insertion limit, with 111.6 ps of skew against 100 ps; the top's ranker leaves end last, as in the port skew row (run 33: 471.3 to 628.2 ps, 156.9 ps)

``flat_timing``
   own check (make check-flat): release run, func setup -7.2 ps at SS from scan_in[7] to the first scan flop of u_chain_7 (SI), on the 450 ps func budget of the scan inputs, which sign-off reads at the partition pin as +2.7 ps; shift hold -21.9 ps at SS on 22 endpoints and -8.7 ps at FF on 4 (worst from scan_in[0]); func at FF passes (setup +167.6 ps, hold +2.9 ps). Lane-to-core D pins inside the partitions are cut in shift, as the shift constraints do at the top

``rxss_chain:electrical:slew/*``
   release run: 36 pins over 320 ps at SS (worst u_deskew/_6464_/A 335.3 ps), 33 at TT and 40 at FF, in the partition rebuilt on the reset synchronizer wrapper that clears both stages; run 13 on the previous netlist passed. The partition's repair at global route works without a slew margin and it has no routed repair; the top's margins (20% of slew) and its routed ECO are the fix, which needs a partition rebuild and then the top's

The floorplan check's row was removed after the release run: at ``c02df59``
its trace read chains 8 to 10 of the routed top as empty, because it looked
through BUF cells only and the ECO put a hold buffer after those scan
inputs; fixed at ``7576f5c``, it passes every item on the release layout.
