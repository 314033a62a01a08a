RXSS specification
==================

The receive sector-sweep engine (RXSS) measures the energy that each of a
60 GHz mesh node's eight receive chains sees for every transmit sector and
receive weight vector of a sector sweep. It accumulates the measurements in
eight metric banks and reports the best disjoint beams to the beam controller.
It is built in ASAP7 at two levels. The partition ``rxss_chain`` holds one
chain's lane capture, elastic buffer, deskew buffer, Golay correlator and
energy unit. It is hardened once and placed eight times. The top ``rxss_top``
holds the spine logic, the eight banks and the eight partitions.

The ports, registers and result framing are given in the interface
description (RXSS interface). This document gives the behaviour behind them,
the formats, and the sizes and margins that follow from the clocks.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - where
   * - ``core_clk``
     - 1.000 ns
     - node PLL, port on the east edge next to the PLL keep-out
     - top and every partition
   * - ``lane_rclk[i]``
     - 2.272 ns (440 MHz)
     - chain i's PHY, same reference as the PLL, unknown and drifting phase
     - partition i only (SDC clock ``lane_rclk_i`` at the top, ``lane_rclk``
       in the partition)
   * - ``cfg_clk``
     - 10 ns
     - management domain
     - register file and the cfg side of the configuration crossing
   * - ``scan_clk``
     - 5 ns
     - tester
     - every register in mode ``shift``

All clocks are asynchronous to one another. A lane delivers one 64-bit word
per lane clock, which is four complex samples, so each lane runs at
1.76 Gsample/s and the eight lanes together at 14.08 Gsample/s. The core
processes two samples of every chain per cycle (2.0 Gsample/s a chain), which
leaves 12% of the core cycles free for alignment.

Formats
-------

Lane word
~~~~~~~~~

Sample k of a lane word (k = 0 to 3) is in bits 16k+15 to 16k, with I in the
low byte and Q in the high byte, both 8-bit two's complement. ``lane_start``
is asserted with the word whose sample 0 is the first sample of a training
field. A word is taken only when ``lane_valid`` is high. A lane clock with
``lane_valid`` low is idle and carries no sample. Between fields a lane can
idle for any number of clocks. Inside a field idle clocks must stand alone,
one at a time, because two or more in a row can starve a chain for
``DROP_CYCLES`` and drop it from the field (see Skipping and dropping). Idle
clocks delay a lane, so they count against the deskew tolerance.

Entry
~~~~~

Inside a partition each word is split into two entries of two samples. Entry
0 holds samples 0 and 1 (bits 31:0) and carries the word's start flag as its
marker flag. Entry 1 holds samples 2 and 3 (bits 63:32) and never carries a
marker. Entry k of a field holds field samples 2k and 2k+1.

Training field
~~~~~~~~~~~~~~

A field is one transmit sector's training field. It has eight weight-vector
slots of ``SLOT_LENGTH`` samples each, so a field is 8 x ``SLOT_LENGTH``
samples or 4 x ``SLOT_LENGTH`` entries. Slot w holds field samples
w x ``SLOT_LENGTH`` to (w+1) x ``SLOT_LENGTH`` - 1. The receiver applies
weight vector w during slot w. Within a slot, tap t is slot sample t.

Record
~~~~~~

Each partition emits one record per slot, 64 bits wide:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:32
     - energy
     - window energy, scaled (see Energy)
   * - 31:16
     - peak power
     - largest tap power in the window, scaled
   * - 15:8
     - peak delay
     - tap of the peak minus the window's first tap (0 to 63)
   * - 7
     - valid
     - the chain was aligned for the whole slot up to the window's end
   * - 6
     - saturated
     - the record is valid and a sample of the slot up to the window's last
       tap had I or Q at -128 or +127
   * - 5
     - chain error
     - the chain is enabled and the record is not valid
   * - 4:3
     - zero
     -
   * - 2:0
     - slot
     - weight-vector slot w

A record that is not valid has zero energy, peak power and peak delay. Its
flags are as defined above.

Bank entry
~~~~~~~~~~

A bank entry has the record's layout, with the repeat count (0 to 16) in bits
4:0 in place of the slot index. Its valid bit means that the count is at
least one. Its saturated and chain error bits are the OR over the records
that it holds. A dump of a one-pass sweep therefore shows every record as it
left its partition, with a count of 1 for a valid record and 0 for an invalid
one in place of the slot index.

Sweep operation
---------------

You program the chain enable mask, the sector count, the pass count, the
slot length and the window through the register port, then write the start
command. The core latches the configuration when it takes the command, so a
running sweep keeps it even if the registers are written or reset during the
sweep.

A sweep of S sectors and P passes is S x P fields, in the order pass 0
sector 0 to S-1, pass 1 sector 0 to S-1, and so on. The transmitter sends one
field per sector. Every field produces eight records per chain, one per slot.
At the top, the record of chain c for slot w of sector s is accumulated into
bank (c + w) mod 8 at address s x 8 + w. During the last pass every
accumulated entry whose count is at least one is also passed to the ranker.
When the last field's records have been written, the ranker selects up to
eight disjoint beams and the result link sends the beam report.

A sweep waits for its fields without a time-out, so only a core reset ends a
sweep whose fields stop coming.

Start conditions
~~~~~~~~~~~~~~~~

The start command is refused, and the sticky status bit ``START_REFUSED`` is
set, when a sweep is running, when a beam report or a metric dump is still
leaving on the result link, when the chain enable mask is zero, or when
``WINDOW_START`` + ``WINDOW_LENGTH`` exceeds ``SLOT_LENGTH``. A refused start
changes nothing else.

The chains are armed within 16 core cycles of the start command being taken,
and ``cfg_ack`` for the command follows the take. The first field's start
markers must therefore reach the lane ports at least 100 ns after ``cfg_ack``
of the start command. A field whose markers arrive earlier can be missed by
some chains, which are then skipped for it.

Alignment
---------

Every chain sees the same fields with its own delay, the chain skew. The
partitions hold the fields in their deskew buffers until every chain has its
marker, and then read them in lockstep, so that all eight chains process the
same field sample in the same core cycle and emit their records in the same
cycle.

Arming and discarding
~~~~~~~~~~~~~~~~~~~~~

A partition acts on start markers only while ``aln_arm`` is high. The top
raises ``aln_arm`` for every enabled chain while a sweep runs. An unarmed
chain reads its elastic buffer at full rate and discards every entry, so no
stale entry is kept between sweeps and a disabled chain never holds one. A
disabled chain runs every field without data, and its records are invalid
without the chain error flag. It never sets a bit of ``CHAIN_FLAGS``.

The write side of the deskew buffer takes entries from the word unpacker and
is in one of four states:

.. list-table::
   :header-rows: 1

   * - state
     - entries
     - next
   * - idle
     - discarded
     - search, when armed
   * - search
     - discarded up to the next marker entry, which is written
     - fill, from the marker entry on
   * - fill
     - written, one credit each, until 4 x ``SLOT_LENGTH`` entries of the
       field have been written
     - search, after the field's last entry
   * - discard
     - after a skip or a deskew buffer overflow, discarded, markers too,
       until 2 x ``SLOT_LENGTH`` entries (half a field) have arrived
     - search

Losing ``aln_arm`` returns the write side to idle and empties the buffer. A
skip or a deskew buffer overflow empties the buffer and returns the write
side to discard (see Skipping and dropping).

Credits
~~~~~~~

``aln_credit`` pulses once for each entry written into the deskew buffer. The
top keeps a credit count for each chain, adds one for each credit and takes
one for each advance. Entries that the partition discards carry no credit, so
the count is always the number of entries that the next advances will read,
less those still in flight, and an advance never finds the buffer empty. The
top clears a chain's count when the chain is disarmed, skipped or dropped,
and when the partition reports a flush on ``aln_flush``.

This holds from one sweep to the next. A start taken in any cycle after the
chains are disarmed, the first such cycle included, leaves every chain's
count equal to the entries in its deskew buffer less those in flight, and
never above them.

Marker window
~~~~~~~~~~~~~

``aln_marker`` is high while the head of the deskew buffer is a marker entry
and the chain waits for a start. When no field is running, the first
``aln_marker`` of an armed chain opens the marker window. The window closes
when every enabled chain shows ``aln_marker``, or when the credit count of
any chain that shows ``aln_marker`` reaches 1 + ``DESKEW_DEPTH`` +
``WINDOW_MARGIN`` (the marker entry, the depth, and the margin derived
below). The limit is therefore counted on the chain that holds the most
entries, whichever chain's marker came first. In the cycle the window closes
the top sends ``aln_start`` to every chain that shows its marker and
``aln_skip`` to every other chain, enabled or not, and pushes the field
descriptor.

A lane reset inside the window flushes its chain, which loses its marker and
its count. The window stays open and closes on the other chains. The reset
chain is skipped at the close unless its marker comes back before then. A
flush that reaches the top in the closing cycle drops the chain (see
Skipping and dropping).

Lockstep advance
~~~~~~~~~~~~~~~~

From the start on, the top sends ``aln_advance`` to all eight chains in the
same cycles. It advances in a cycle when every aligned chain (started for
this field and not dropped since) has a credit count of at least one. Each
advance reads one entry from every aligned chain's deskew buffer into its
correlator. A chain that is not aligned feeds its correlator zero samples for
the advance and reads nothing, so every chain counts the same entries and
emits its records in the same cycle. After 4 x ``SLOT_LENGTH`` advances the
field ends. If the sweep has more fields the top waits for the next marker
window, otherwise it disarms the chains.

Skipping and dropping
~~~~~~~~~~~~~~~~~~~~~

A chain without its marker when the window closes is skipped for that field.
It runs the field without data and its eight records carry the chain error
flag (for an enabled chain). Its write side empties the buffer and discards
half a field of entries, markers included, before it searches again. The
discard counts entries as they arrive. When 2 x ``SLOT_LENGTH`` entries or
more arrive between the skip and the next field's marker, the late marker of
the skipped field is ignored and the next field's marker is taken. When fewer
arrive, as from a lane that sent nothing for the skipped field, the next
field's marker is discarded as well, and the chain is skipped for the next
field too.

A started chain is dropped from the running field when it blocks an advance
with a credit count of zero for ``DROP_CYCLES`` consecutive cycles (its lane
has stopped), when its deskew buffer overflows, or when it reports a flush
(its lane was reset). A chain whose deskew buffer overflows, or whose lane is
reset, empties its buffer and pulses ``aln_flush``, so the top clears its
count. The top sends ``aln_skip`` to a chain that it drops for lack of
credit, with the same effect as a skip: the remaining records of the
field carry the chain error flag, and the chain searches again after half a
field. The other chains go on without it, so one failed lane costs only its
own chain's records.

A lane can be reset at any time in a sweep, in the marker window and in the
window of slot 0 included. A chain whose flush reaches the top in the cycle
in which the marker window closes, or in any later cycle of the field, is
dropped in that cycle. The top never starts it with a count of zero, so no
stall of ``DROP_CYCLES`` is spent on its account and the other chains carry
on unchanged. A chain whose flush arrives before the window closes no longer
shows its marker and is skipped, unless its marker comes back in the window.
Either way the chain loses the record of every slot whose window has not
ended, which is all eight when the reset comes before the end of the window
of slot 0.

Deskew tolerance
~~~~~~~~~~~~~~~~

A chain whose marker reaches its lane port up to ``DESKEW_DEPTH`` entries
(32 samples, 18.2 ns at the planned depth) after the first chain's marker is
aligned for any lane phases and any drift. A chain whose marker arrives
``DESKEW_DEPTH`` + ``WINDOW_MARGIN`` + 4 entries or more after the first is
always skipped. Between the two bounds the outcome depends on the lane
phases, and either outcome leaves every record correct or flagged.

The tolerance is measured by the testbench at the planned depth of 16, with
drifting lane phases in every run below. In the ``tolerance`` run one chain
starts 14 entries late and its marker moves one lane word later in each
field. It stayed aligned up to a skew of 39.9 samples at its lane port and
was skipped from 44.4 samples on, so the measured deskew tolerance is 39
samples (22.2 ns) against the 32 samples that the depth must absorb. A chain
held at exactly ``DESKEW_DEPTH`` entries (16 entries, 18.2 ns) was aligned
in every field of the ``skew`` and ``workload`` runs. In the ``beyond`` run
one chain is held at ``DESKEW_DEPTH`` + 1 entries (17 entries, 19.3 ns) for
a sweep of four fields. It was aligned in every field, and every record and
report word matched, with nine different lane phase seeds (1 to 8 and 21).

These figures come from ``signoff run signoff/rxss_top.toml --only bench``
at commit ``622dbcb``, which reported ``bench_deskew_tolerance`` = 39, and
from the ``beyond`` case run on the same bench build. Note that ``beyond``
is not one of the bench's twelve sign-off runs, so sign-off does not repeat
it.

Correlation
-----------

Golay sequences
~~~~~~~~~~~~~~~

The training fields use the complementary Golay pair Ga128 and Gb128 of
IEEE 802.11ad (clause on Golay sequences), built with the delay vector
D = (1, 8, 2, 4, 16, 32, 64) and the weight vector
W = (-1, -1, -1, -1, +1, -1, -1). The sum of their aperiodic autocorrelations
is 256 at lag 0 and 0 at every other lag. With A\ :sub:`7` and
B\ :sub:`7` the outputs of the recursion below for a unit impulse,
Ga128(n) = A\ :sub:`7`\ (127 - n) and Gb128(n) = B\ :sub:`7`\ (127 - n),
which are the sequences that the standard tabulates.

Matched filter
~~~~~~~~~~~~~~

The correlator filters I and Q separately with the seven-stage efficient
Golay correlator, starting from a\ :sub:`0`\ (n) = b\ :sub:`0`\ (n) = x(n):

.. code-block:: text

   a_k(n) = W_k * a_(k-1)(n) + b_(k-1)(n - D_k)
   b_k(n) = W_k * a_(k-1)(n) - b_(k-1)(n - D_k)        k = 1 .. 7

y\ :sub:`a`\ (n) = a\ :sub:`7`\ (n) is the correlation with Ga128 over
samples n-127 to n, and y\ :sub:`b`\ (n) = b\ :sub:`7`\ (n) the correlation
with Gb128. The complementary sum is

.. code-block:: text

   C(n) = y_a(n - 128) + y_b(n)
   P(n) = C_I(n)^2 + C_Q(n)^2

C(n) depends on x(n-255) to x(n) only. Each component of C lies in -32768 to
+32768 (17 bits) and P(n) reaches 2\ :sup:`31`. The correlator is 2-parallel:
each advance brings samples 2k and 2k+1, and a delay of D samples is D/2
entries, except in the first stage, where the one-sample delay crosses
between the two sample lanes. The filter has no reset, since no record reads
a tap that depends on samples before the field (see Window).

Window and energy
~~~~~~~~~~~~~~~~~

The window of slot w is taps ``WINDOW_START`` to ``WINDOW_START`` +
``WINDOW_LENGTH`` - 1, that is field samples n = w x ``SLOT_LENGTH`` + t for
those taps t. ``WINDOW_START`` is even and at least 256, and
``WINDOW_LENGTH`` is even, 2 to 64. Because the window starts at tap 256 or
later, every tap in it depends only on samples of its own field.

For each slot the energy unit computes:

- E, the sum of P(n) over the window (at most 64 x 2\ :sup:`31` =
  2\ :sup:`37`). The record's energy is E shifted right by 10 bits, at most
  2\ :sup:`27`.
- The peak, the largest P(n) in the window. On equal values the earliest tap
  wins. The record's peak power is P shifted right by 16 bits, and its peak
  delay is the peak's tap minus ``WINDOW_START``.
- The saturated flag, set when any sample of the slot from its first sample
  to the window's last tap has I or Q at -128 or +127.

The shift of 10 bits is the least that lets 16 full-scale records sum in the
32-bit bank energy: 16 x 2\ :sup:`27` = 2\ :sup:`31`. A shift of 9 would give
exactly 2\ :sup:`32` at full scale, one more than the field holds.

Accumulation
------------

Record path
~~~~~~~~~~~

The records of all eight chains for slot w leave their partitions in the
same cycle. The top registers them at the spine edge of each partition
(stage A) and at the crossbar input (stage B), rotates them so that chain c
goes to bank (c + w) mod 8, and registers them next to their banks. The path
from the partition's record register to the bank write takes seven cycles,
the most that the latency budget allows:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - record register in the partition
   * - 1
     - top stage A, at the partition's spine edge
   * - 2
     - top stage B, at the crossbar input
   * - 3
     - crossbar output register, next to its bank
   * - 4
     - SRAM samples the read address
   * - 5
     - read data register, next to the adder
   * - 6
     - accumulate and peak compare register
   * - 7
     - SRAM samples the write

Records of one bank are at least one slot apart, which is at least 192 core
cycles because a slot holds at least 384 samples, so the read-modify-write
needs no forwarding.

The read data register is there because the SRAM's clock-to-output and the
read data wires leave too little of the 1 ns cycle for the energy add. With
the add in the same cycle as the read, the sign-off in the run record "First
full sign-off of both levels" estimated a setup miss of 99.3 ps at SS on this
path, through the SRAM's typical-only view with a 10% derate. The bank's
record fields are held from edge 4 until the next record of the bank, so only
the read data is registered at edge 5.

Field descriptors
~~~~~~~~~~~~~~~~~

The records of a field arrive up to a field after its start, by which time
the field counter has moved on. The top therefore pushes a descriptor
(sector, first pass, last pass) into a two-entry queue at each start, and the
crossbar input pops it when the slot-7 records of that field pass. The bank
address and the pass flags come from the descriptor at the head of the queue.
The crossbar input also counts slots, and a record whose slot index differs
from the count sets the sticky status bit ``RECORD_ORDER``. The count, not the
record, gives the address.

Update rule
~~~~~~~~~~~

In the first pass every record is written without a read, so the banks need
no clearing and an entry never keeps an older sweep's sum. An invalid record
writes an entry with zero energy and a count of zero. In a later pass the
entry is read and written back:

- A valid record adds its energy, with saturation at 2\ :sup:`32` - 1 (a sum
  that saturates sets the saturated flag), adds one to the count, and
  replaces the peak power and delay when its peak power is strictly larger.
- An invalid record adds nothing, but its chain error flag is ORed into the
  entry.

Each entry written in the last pass with a count of at least one is passed to
the ranker.

Ranker
------

The ranker keeps a list of the best 16 entries, sorted by energy. On equal
energy the lower chain ranks higher, then the lower sector, then the lower
weight vector, so the order is total. The eight entries written in one cycle
wait in an eight-entry queue and are inserted one per cycle. The insertion is
a one-cycle loop: every list position compares its entry with the new one and
either keeps its entry, takes the new one or takes its upper neighbour's.

When the last field's records have been written, the ranker walks the list
from the top and takes each entry whose chain and sector are both unused by
the entries taken before, until it has eight or reaches the end of the list.
The entries taken are the beams, best first.

Result link
-----------

The result link carries one 32-bit word per cycle in which ``res_valid`` and
``res_ready`` are both high. ``res_last`` marks the last word of a frame.
There are two frames: the beam report, sent at the end of every sweep, and
the metric dump, sent on the dump command. Their words are given in the
interface description. Once ``res_valid`` is high, ``res_valid``,
``res_last`` and ``res_data`` hold until the word is taken, except in a core
reset.

When the ranker has selected, the report is copied into a 17-word buffer.
The sweep ends when the report has been copied and the last field's last
advance has been made, whichever comes later. The report then leaves at the rate that ``res_ready``
allows. A dump is refused (sticky status bit ``DUMP_REFUSED``) while a sweep
runs or a frame leaves, and a start is refused while a frame leaves. The link
therefore carries one frame at a time, and a stalled report is never
overwritten.

Report latency
~~~~~~~~~~~~~~

The beam report leaves within 2,200 core cycles of the last sample of the
last field at the lane ports, with ``res_ready`` high. The path is the
elastic buffer and synchronizers (about 8 cycles), the deskew buffer (up to
``BUFFER_DEPTH`` entries), the correlator and window (the correlator latency
plus up to ``SLOT_LENGTH`` - ``WINDOW_START`` - ``WINDOW_LENGTH`` samples
after the window, at 2 samples a cycle), the record path (8), the ranker
queue (8), selection (16) and 17 report words. With a slot of 384 samples the
sum is about 250 cycles.

Configuration crossing
----------------------

The register file runs on ``cfg_clk``. Commands (start, dump) reach the core
through a toggle handshake. The cfg side holds the command code in a register
and inverts its request toggle. The core sees the synchronized toggle differ
from its own, takes the code, which has been stable for at least two
``cfg_clk`` cycles, executes or refuses the command, and inverts its own
toggle together with a result bit (taken or refused). The cfg side sees the
synchronized core toggle equal its own and completes the transfer with
``cfg_ack``, setting ``START_REFUSED`` or ``DUMP_REFUSED`` if the result says
so. Configuration registers cross as static data: the core samples them only
when it takes a start, and they cannot change then, because the command write
holds the register port until its ``cfg_ack``.

The core marks its answer aborted while it is in reset. When the cfg side
reads an answer while it sees the core in reset, or an answer marked aborted,
it withholds ``cfg_ack`` and inverts its request toggle again at once, with
the same code. The core holds the request through its reset and takes it in
its first cycle after the reset, within four ``core_clk`` cycles after
``rst_core_n`` rises (three, and one more if the first stage of the reset
synchronizer resolves late). It then executes or refuses the command, and
``cfg_ack`` follows. The command waits in the toggle, not in the cfg side's
state, so a cfg reset after the core reset has ended does not lose it (see
Resets). The cfg side sees a core reset up to 30 ns after it begins, so a
``cfg_ack`` in the first 30 ns of a core reset can still belong to a command
that the core took before the reset and the reset then aborted.

Status crosses from the core as single bits, each through its own
synchronizer. Every such bit is a level that changes at most once per sweep
or is a live state, so a reader sees either the old or the new value.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a ``reset_sync`` of its own domain. The core reset is synchronized at
the top and reaches the partitions through two register stages, so it
arrives there as a synchronous input.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_core_n``
     - 60 ns
     - Aborts the sweep without a report and drops a frame that is leaving
       (``res_valid`` low while in reset). Disarms every chain, flushes both
       sides of every elastic buffer and every deskew buffer, and clears the
       credit counts, the descriptor queue, the ranker and the chain flags.
       The banks keep their contents, which the next sweep's first pass
       overwrites. The registers keep their values. A command that the cfg
       side sends during the reset, or that the core took just before it,
       is executed after the reset, and its ``cfg_ack`` follows then. A
       ``cfg_ack`` in the first 30 ns of the reset can still belong to a
       command that the core took before the reset and the reset aborted
       (see Configuration crossing).
   * - ``rst_cfg_n``
     - 60 ns
     - Returns every register to its default and clears the sticky refusal
       bits. A register transfer in progress is abandoned without
       ``cfg_ack``. A command already sent to the core is completed there
       with the configuration programmed before the reset, because the core
       takes the command before the registers can reset. A running sweep
       keeps its latched configuration. Neither toggle is cleared, so no
       command is replayed or invented.
   * - ``rst_lane_n[i]``
     - 60 ns
     - Flushes chain i's elastic buffer (both sides) and deskew buffer and
       pulses ``aln_flush``. If chain i is aligned in a running field, or is
       being started in the cycle that the flush reaches the top, it is
       dropped, and its remaining records of that field carry the chain error
       flag. After the reset it searches for its next marker. Other chains go
       on.

Every clock must run during a reset. 60 ns is six ``cfg_clk`` cycles, which
covers the cfg side's two-stage view of the core reset (at most 30 ns) with
margin, the partitions' lane-side synchronizers (two lane cycles, 4.5 ns), and
the pipelines and handshakes that a core reset clears (under 10 core cycles).

The two toggles of the configuration crossing are cleared only when both the
core and the cfg domain are in reset at the same time, as at power-up. Each
side sees the other's reset through a synchronizer, so the resets must
overlap for at least 60 ns for that. The cfg side still sees the core in
reset for up to 30 ns after ``rst_core_n`` rises, and a cfg reset in that
time clears its toggle and code as well. A command that the core took
before the core reset is then still executed once, because the core takes it
again in its first cycle after the reset, before the cleared code can reach
it, provided that ``rst_cfg_n`` falls at least four ``core_clk`` cycles
after ``rst_core_n`` rises. A cfg reset that begins earlier counts as
overlapping the core reset, and the command can be lost. At power-up you must therefore assert
every reset together for at least 60 ns with every clock running. No port
acknowledges or accepts a transfer while the logic behind it is in reset:
``cfg_ack`` stays low during a cfg reset, and for commands during a core
reset from 30 ns after it begins, ``res_valid`` stays low during a core
reset, and lane words are discarded during the lane's own reset.

Test modes
----------

In mode ``shift`` the inputs ``test_mode`` and ``scan_en`` are 1, every clock
mux selects ``scan_clk``, and every clock gate is forced on by its test
enable. The core and cfg clock muxes are at the top next to their ports. The
lane clock mux is inside each partition, so each partition has its own
``scan_clk`` port. The reset synchronizers pass their raw reset input while
``test_mode`` is 1, so resets are controlled from the reset ports.

In ``shift`` the lane registers are clocked through the partition's
``scan_clk`` pin and the core registers through the top's core mux and trunk,
whose insertion delays differ by several hundred picoseconds. Every scan chain
therefore begins and ends on core registers, and a lockup latch
(``lockup_latch``, transparent while its clock is low) sits at every step
between lane and core registers. The partition has four chains. At the top,
scan chain i (0 to 7) runs through the four chains of partition i in series,
and chains 8 to 11 hold the top's own registers.

Sizes and margins
-----------------

Deskew buffer
~~~~~~~~~~~~~

``DESKEW_DEPTH`` (planned 16, allowed 8 to 32) is the skew in entries that
alignment must absorb. ``WINDOW_MARGIN`` is 4 entries:

- 2 entries for lane phase: a skew measured in time lands on word
  boundaries, which are two entries apart, so the marker word of a late chain
  can arrive one word later than the skew alone gives.
- 2 entries for synchronizer uncertainty and drift: a Gray pointer reaches the
  core one cycle earlier or later depending on phase, which moves a word's
  arrival by up to one word against another chain's.

The buffer holds ``BUFFER_DEPTH`` = ``DESKEW_DEPTH`` + 18 entries (34 at the
planned depth). A buffer is fullest just after a start that the window's
count triggers. The fullest chain then holds its marker entry,
``DESKEW_DEPTH`` + ``WINDOW_MARGIN`` entries behind it, and what arrives
during the start round trip (credit register, top decision, start and advance
registers, about 6 cycles at 0.88 entries a cycle, so 6 entries), which is
1 + 16 + 4 + 6 = 27 entries at the planned depth. A lane that stops in the
first advances after such a start holds the field for up to
``DROP_CYCLES`` - 1 = 7 cycles before its chain is dropped, and in that time
the fullest chain gains up to 7 more entries, 34 in all. Later in the field
the advances have drained the entries of the round trip, and the earliest
chain holds the skew and the credits in flight, at most
1 + 16 + 4 + 2 + 7 = 30 entries with a stopped lane.

The sizing covers one fault in a field, either one stopped lane or one lane
reset. Two stopped lanes in one field are beyond it and can overflow the
buffer of a healthy chain. A write into a full buffer drops the entry, sets
the sticky overflow flag and drops the chain from the field.

Elastic buffer
~~~~~~~~~~~~~~

The elastic buffer holds 8 words of 65 bits (data and start flag) with 4-bit
Gray pointers. The core side unpacks one word into two entries in two cycles,
so it reads up to 500 M words/s against 440 M words/s written, and the buffer
stays nearly empty in normal operation. The deskew buffer's write side accepts
or discards an entry every cycle, so the elastic buffer is never held up by
alignment. A write into a full elastic buffer drops the word and sets the
sticky overflow flag.

Energy and count
~~~~~~~~~~~~~~~~

The largest window is 64 taps and the largest pass count 16, and the energy
shift of 10 bits keeps 16 full-scale records within the 32-bit bank energy
(see Window and energy). The repeat count needs 5 bits for 16.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The top's lane pins lie about 2 um from the partition's lane pins, and the
top places its lane port buffers in a strip of rows between the two. The
partition keeps the top's budget of 60 ps to 900 ps against its
``lane_rclk`` pin, and the top's own timing covers the buffers and wires in
front of it.

Every ``core_clk`` signal at the spine edge is registered at both ends. Of a
cycle, 970 ps are left after the 30 ps setup uncertainty. The top's share is
its register's clock-to-output (about 55 ps), up to 300 um of buffered wiring
(about 150 ps), the 100 ps skew over both levels and the top's setup (about
25 ps), which is 330 ps, rounded up to 400 ps. Inputs therefore arrive
400 ps after the mean clock arrival and outputs must be ready 400 ps before
the next one, which leaves 570 ps inside the partition. The minimum of 0 ps
holds, because the top register's clock-to-output and wire cover the 10 ps
hold uncertainty. In ``shift`` the scan ports get 2.0 ns in and out: the
5.0 ns period less 100 ps of uncertainty and twice 2.0 ns leaves 900 ps for
the wiring between partitions and the skew between the top's trunk and the
partitions' ``scan_clk`` pins.

Every crossing inside the partition is bounded to 800 ps, the
specification's limit for the Gray pointer buses, which the partition applies
to its reset and status synchronizers too.

Floorplan and clocking
----------------------

The die is about 2:1, with the partitions in two rows of four. The lane ports
of chains 0 to 3 are on the north edge above their partitions and those of
chains 4 to 7 on the south edge below theirs, so each lane clock tree and
each pair of Gray pointer buses stays inside its partition's lane band. The
north row is placed as R0 and the south row as MX, so every partition faces
the spine with its spine edge. The node PLL and its supply filter take a
keep-out at the northeast corner with no cells and no routing, which
displaces one north partition; the south row is flush east and the north row
flush west. The spine between the rows holds the eight banks in one row, each
with its pins toward its bank pipeline (banks 0 to 2 placed MY, banks 3 to 7
R0), and the crossbar, bank pipelines and sweep control. The register file,
configuration crossing, ranker, result link and reset logic sit in the
southwest, next to the west ports.

The partition's outline follows from its placed netlist, scan flops, clock
gates and port buffers included (about 5,720 um2), at 58% utilization:

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - die
     - 0 to 518.4
     - 0 to 268.38
     - the whole block
   * - partition
     - 102.06 wide
     - 101.52 high
     - one ``rxss_chain``, core 99.90 x 99.36 um
   * - north row
     - from 2.16, channels of 10 um
     - top of the die
     - P0 to P3, R0
   * - PLL keep-out
     - 446.256 to 518.4
     - 162.7 to 268.38
     - no cells, no routing on any layer
   * - south row
     - flush east, channels of 10 um
     - bottom of the die
     - P4 to P7, MX
   * - spine
     - 0 to 518.4
     - between the rows
     - eight banks in one row, crossbar, bank pipelines, sweep control

``core_clk`` enters on the east edge just south of the keep-out, passes its
mux, and runs west along the spine as a balanced trunk to the centre of each
partition's spine edge and to the top's own sinks. Insertion is at most
600 ps and skew at most 100 ps over the top and the partitions, split as at
most 300 ps from the port to a partition's pin and at most 250 ps inside a
partition. Each lane tree stays in its partition's lane band, with at most
350 ps of insertion and 80 ps of skew, and a target of 150 ps at SS, because
the lane inputs are timed from the pin edge and their 60 ps minimum input
delay must cover the tree.

Partitions route on M1 to M6 with supply pins on M6. The top routes on M1 to
M7 and carries its supply mesh on M8 and M9, joined to the partitions' M6
straps. Static IR drop of 3% per rail is split as 2.5% at the top and 0.5%
inside a partition, with 4 mW for each bank.

Timing targets
--------------

Setup and hold are timed at SS (0.63 V, 100 C) and FF in both modes, with 5%
on-chip variation and 10% on the banks, whose views are typical only.
Uncertainty is 30 ps on core, 70 ps on lane and 300 ps on cfg setup paths,
and 10 ps on hold. Crossings between clocks are bounded with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``: 0.8 ns
on the 16 Gray pointer buses, whose bits must also arrive within 200 ps of
each other, and 1.0 ns elsewhere. SLVT cells are at most 32% of the cells.
