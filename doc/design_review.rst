RXSS design review
==================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each fault below was shown with a failing
case, and the specification was fixed as stated. The last column names the
testbench run or flow run that covers the fix. Runs are those of the RXSS
verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Lockstep advance from a registered ready level decides on a level two
       cycles old, so back-to-back advances can read an empty buffer; waiting
       for a fresh level halves the rate and overflows the earliest chain.
     - medium
     - Credit count per chain at the top, one credit per entry written, one
       taken per advance. Deskew buffer of ``BUFFER_DEPTH`` entries,
       derived in the specification.
     - ``workload``, ``skew``; buffer overflow flags read after every sweep
   * - DR-2
     - Bank address and pass flags from the live field counter, which runs up
       to a field ahead of the records: slot-7 records land on the next
       sector, and pass 0 accumulates onto stale entries.
     - medium
     - Two-entry field descriptor queue, pushed at each start and popped with
       the slot-7 records; slot index checked.
     - ``passes``
   * - DR-3
     - Gather without limit: one missing marker stalls all chains, their
       buffers overflow and fields pair wrongly for the rest of the sweep. An
       arm between two chains' markers pairs field 0 with field 1.
     - high
     - Marker window of ``DESKEW_DEPTH`` + ``WINDOW_MARGIN`` entries after the
       first marker; chains without a marker are skipped for the field, with
       flagged records.
     - ``skew``, ``faults``, ``tolerance``
   * - DR-4
     - Buffers stop at any marker even with no sweep armed, so the next
       sweep starts from stale entries; a re-enabled chain is misaligned the
       same way.
     - high
     - Markers act only while armed; unarmed and disabled chains discard
       every entry.
     - ``rearm``
   * - DR-5
     - A reset of one side of the command toggle handshake replays the last
       command, loses a write that it acknowledges, or takes defaults as a
       command.
     - high
     - Toggles are cleared only when both sides are in reset; a single
       domain's reset leaves them, a pending command completes or waits for
       the core; ``cfg_ack`` is withheld while the core is in reset.
     - ``resets``, ``reset_all``
   * - DR-6
     - Dump and report share the link unguarded: a dump delays the report past
       2,200 cycles, a dump collides with the read-modify-write, a start
       overwrites a stalled report.
     - high
     - Dump refused during a sweep or a leaving frame, start refused while a
       frame leaves, each with a sticky status bit; report copied into a
       17-word buffer.
     - ``conflicts``
   * - DR-7
     - A 32-bit bank sum of full-scale window energies saturates at the
       second repeat, and the strongest beams tie at all ones.
     - medium
     - Window energy shifted right by 10 bits, so 16 full-scale records fit;
       saturation flagged; ties broken by chain, sector and weight vector.
     - ``fullscale``
   * - DR-8
     - Hold planned at FF only misses at SS on every lane input, because the
       lane inputs are timed from the pin edge.
     - high
     - Setup and hold repaired at SS and FF in both modes; lane tree target
       150 ps at SS; lane hold padding in the partition's cell count.
     - placed and routed timing at SS and FF, both modes (open until the
       routed run)
   * - DR-9
     - An IR split of 2.0% top and 1.0% partition fails at the top, which
       has no upper metal over the PLL keep-out.
     - medium
     - 2.5% top and 0.5% partition, M9 source points at 50 um or less
       around the keep-out.
     - sign-off IR at both levels (open until the routed run)
   * - DR-10
     - In ``shift`` the core and lane registers see ``scan_clk`` through
       paths several hundred picoseconds apart, so a lane-to-core chain step
       misses hold.
     - medium
     - Chains begin and end on core registers, with a lockup latch at every
       step between lane and core registers.
     - shift-mode timing at SS and FF, scan shift simulation (open until
       scan is stitched)
   * - DR-11
     - Lanes cannot be stalled, so a chain held full by a gather or skip
       overflows its elastic buffer and loses the next marker.
     - medium
     - Covered by DR-3 and DR-4: every wait is bounded and unarmed or skipped
       chains discard. Overflow of either buffer sets a sticky flag.
     - ``overflow``; overflow flags read after every sweep
   * - R2-1
     - A skipped chain takes the late marker of the same field as its next
       marker, opens a new window in mid-field, and labels later sectors
       wrongly.
     - high
     - After a skip or a drop the chain discards half a field of entries,
       markers included, before it searches again.
     - ``skew``
   * - R2-2
     - The marker window closes after exactly ``DESKEW_DEPTH`` entries, so a
       chain at the full permitted skew is skipped at some lane phases.
     - medium
     - Window and buffer both carry ``WINDOW_MARGIN`` = 4 entries for word
       quantization, synchronizer uncertainty and drift.
     - ``skew`` at exactly the depth with drifting phases, ``tolerance``
   * - R2-3
     - A lane that stops without a reset starves its credits, stalls every
       chain and overflows their buffers; if it never returns the sweep never
       ends.
     - high
     - A started chain that blocks an advance with no credit for
       ``DROP_CYCLES`` = 8 cycles is dropped and flagged; the buffer margin
       covers the wait.
     - ``faults``
   * - R2-4
     - Invalid, skipped or disabled chains leave an older sweep's sums in
       the banks, which later passes add to and the ranker can report.
     - high
     - The first pass writes every entry, with zero energy and count for an
       invalid record; later invalid records add nothing but their chain
       error flag; only entries with a count are ranked.
     - ``passes``, ``rearm``
   * - R2-5
     - Realigning the command toggles at reset exit repeats a command after
       a cfg reset, or acknowledges a command that a core reset swallowed.
     - high
     - Neither toggle is changed by one domain's reset; the cfg side holds
       its toggle and code, and the core answers a pending command after its
       reset ends.
     - ``resets``
   * - R2-6
     - Credits stay in the top's count when a lane reset flushes a buffer or
       entries are discarded, so a later advance reads an empty buffer.
     - high
     - Credits only for entries written; the count is cleared on a flush
       (``aln_flush``), a skip, a drop and at disarm.
     - ``faults``

Findings after the review
-------------------------

These faults were found after the review, DR-12 to DR-16 in the routed
layouts of both levels and their sign-off runs, and DR-17 to DR-22 in the
RTL. The fix column gives the change made in the RTL or the flow, and the
last column names the run, case group or proof that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-12
     - In shift the cfg registers see ``scan_clk`` at 0.14 ns and the core
       registers at 0.98 ns, so cfg-to-core paths miss hold by up to
       0.84 ns, ``cfg_rdata`` misses output hold by 0.67 ns and the scan port
       skew fails.
     - high
     - A delay chain behind the cfg clock mux balances the cfg tree to the
       core tree in shift, and a hold repair in shift follows the normal
       repair (``flow/rxss_top/cts_repair.tcl``). Lockup latches already
       sit at every chain step that changes clock.
     - top sign-off, shift hold at SS and FF; scan shift simulation
   * - DR-13
     - Starting utilization was measured before the scan flops were swapped
       in: the placed partition started at 67.5%, not 58%, and routed at
       77.6% with about 6,000 hold buffers.
     - high
     - Partition outline from the placed netlist (102.06 x 101.52 um, 57.4%
       at placement), top outline rederived (518.4 x 268.38 um), chains
       reordered by clock leaf after the tree (1,991 hold buffers).
     - floorplan check on the placed partition; runs/013
   * - DR-14
     - The top's core tree was balanced in pairs of one north and one south
       partition, so the south row saw ``core_clk`` about 80 ps late (483 to
       648 ps, skew 165 ps) and func hold failed flat at FF into
       ``u_chain_6``.
     - high
     - A tap buffer at every partition pin, each padded on its own, and
       each group of the top's sinks balanced separately.
     - two-level insertion and skew check; flat timing at SS and FF
   * - DR-15
     - The SRAM's clock-to-output and the long read data wires leave too
       little of the cycle for the energy add: setup estimated at -99.3 ps
       at SS into ``rank_entry``.
     - high
     - Read data registered next to the adder. The record path takes seven
       cycles, the budget's limit, and the crossbar reports a field written
       one edge later, after the last bank write.
     - top sign-off slack; ``workload`` (report latency 47 cycles),
       ``passes``
   * - DR-16
     - The partition's views give scalar checks at the input pins, written
       without an input slew, and no slew limit. The top read the path from
       ``scan_in[6]`` at +53.0 ps where flat timing read -16.5 ps (a 193 ps
       edge at the pin), and the ``ctl_*``, ``aln_*``, ``rst_core_n`` and
       ``test_mode`` pins had edges of up to 653 ps at SS that neither
       level checked.
     - high
     - The top's routed ECO buffers every partition input whose edge exceeds
       250 ps (60 ps on ``scan_in[0]``) next to its pin, so the slow edge
       falls on a top cell that the top repairs. Flat timing counts slew and
       capacitance misses. The hand-off Liberty of both levels states a
       320 ps slew limit on every input and a 5 fF load limit on every
       output, and ``make handoff`` fails without them. The views that the
       top's flow reads stay without limits, so that the released layouts
       do not move, and the item stays open for them.
     - flat timing at SS and FF; runs/037; ``make handoff``
   * - DR-17
     - A start taken in the cycle after the chains are disarmed leaves the
       top's credit count two above the partition's buffer, so a later
       field advances a chain past its last entry and a window can skip
       the chain in the cycle of a write into its full deskew buffer. The
       start command's crossing waits for no core state, so a write through
       the register port with the right phase is taken in that cycle.
     - medium
     - ``sweep_control`` holds a chain's credit count clear for two cycles
       after a start, which covers the credits of the writes before the
       disarm (Alignment, Credits).
     - ``restart`` cases; ``make formal-deskew-skip``
   * - DR-18
     - A lane reset whose flush reaches the top in the cycle that the marker
       window closes, while another chain shows no marker, starts the reset
       chain with a count of zero and stalls the field for ``DROP_CYCLES``,
       which overflows the deskew buffers of the early chains.
     - medium
     - A chain whose flush reaches the top in the closing cycle is dropped
       with the start (Alignment, Skipping and dropping).
     - ``reset_window`` cases
   * - DR-19
     - The marker window counts its limit on a reference chain, the
       lowest-numbered chain that shows its marker when the window opens.
       That chain does not hold the most entries when several markers wait
       at the opening (fields back to back with one marker missing), after
       its lane reset inside the window, or when its lane stops. An early
       chain then overflows its deskew buffer before the window closes, or
       the window stays open and every healthy chain loses the field.
     - high
     - The window closes when any chain that shows its marker has a credit
       count of 1 + ``DESKEW_DEPTH`` + ``WINDOW_MARGIN``, so the limit is
       counted on the chain that holds the most entries. A lane reset
       inside the window leaves it open (Alignment, Marker window).
     - ``window_limit`` cases
   * - DR-20
     - The core answers a command when it takes it. A core reset in the
       next cycles aborts the sweep or drops the dump frame, and the cfg
       side gives ``cfg_ack`` during the reset for a command that is not
       carried out.
     - medium
     - The core marks its answer aborted while in reset. The cfg side
       withholds ``cfg_ack`` for an answer that it reads with the core in
       reset or marked aborted, and sends the command again (Configuration
       crossing, and DR-22). A ``cfg_ack`` in the first 30 ns of a core
       reset can still belong to an aborted command (Resets).
     - ``core_reset_command`` cases; ``config_crossing.sby``
   * - DR-22
     - With the fix of DR-20 the command to send again after a core reset
       is held only in the cfg side's state until the cfg side no longer
       sees the core in reset, up to 30 ns after the reset ends. A cfg reset
       in that time returns the state to idle and, with the core still seen
       in reset, clears the request toggle and the code, although the core
       is out of reset. The core sees a toggle change with code 0 and takes
       nothing, so a start or dump taken just before the core reset is
       never executed.
     - medium
     - The cfg side inverts its request toggle again as soon as it reads a
       void answer. The core holds the request through its reset and takes
       it in its first cycle after it, before a cfg reset that begins four
       ``core_clk`` cycles or more after the core reset ends can clear the
       code (Configuration crossing, Resets).
     - ``cfg_reset_command`` cases; ``config_crossing.sby``
   * - DR-21
     - A lane that stops in the first advances after a start on the
       window's count holds the field for ``DROP_CYCLES`` - 1 cycles, while
       the fullest chain already holds 27 entries. It reaches 34 against a
       deskew buffer of ``DESKEW_DEPTH`` + 16 = 32 entries, so healthy
       chains overflow and lose the field.
     - medium
     - Deskew buffer of ``DESKEW_DEPTH`` + 18 = 34 entries, derived for
       one stopped lane or one lane reset in a field (Sizes and margins,
       Deskew buffer).
     - ``stop_after_count`` cases

