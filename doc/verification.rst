RXSS verification
=================

The reference model in ``model/`` computes every record, bank entry, metric
dump and beam report from the lane samples, as the RXSS specification
defines them. It writes the test cases into ``tests/cases/``: the sample
stream of each lane, the events of the run, and the expected dumps and
reports. The top-level testbench ``tb/rxss_tb.sv`` plays the streams into the
eight lanes with their own skews and drifting phases, drives the register
port and the resets, and compares the result link's frames word by word with
the expected files. The partition is tested where it stands, inside the top.

Case files
----------

Each case is one folder ``tests/cases/NAME/``. A run of the testbench plays
the case named by ``+test=NAME``, or the cases of ``+tests=A,B,C`` one after
another, each from a full reset and checked as a run of its own. The run
fails if any of its cases fails. ``+cases=PATH`` reads the folders from PATH
instead of ``tests/cases``. Every file is read with ``$readmemh``, so values
are hexadecimal and separated by white space.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``setup.hex``
     - 32 words, listed below
   * - ``lane_C.hex``
     - lane C's stream (C = 0 to 7), one line per lane clock: a 66-bit value
       with ``lane_valid`` in bit 65, ``lane_start`` in bit 64 and
       ``lane_data`` in bits 63:0
   * - ``fields.hex``
     - for each field of the run in order, eight words: the line of each
       lane's stream that holds the field's marker word (or that would hold it
       where the marker is missing)
   * - ``events.hex``
     - five words per event, listed below, ended by an event of kind 0
   * - ``report_K.hex``
     - the K-th beam report of the run (K = 0, 1, ...), 17 words
   * - ``dump_K.hex``
     - the K-th metric dump of the run, 4,096 words

``setup.hex``:

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0 to 5
     - ``CHAIN_ENABLE``, ``SECTOR_COUNT``, ``PASS_COUNT``, ``SLOT_LENGTH``,
       ``WINDOW_START``, ``WINDOW_LENGTH`` for every sweep of the run unless
       an event writes a register
   * - 6 to 13
     - delay of lane C's stream in ps (the chain skew, applied to the whole
       stream)
   * - 14
     - number of lines in each lane stream
   * - 15
     - number of fields in ``fields.hex``
   * - 16
     - number of beam reports expected
   * - 17
     - number of metric dumps expected
   * - 18
     - 1 if the lane phases drift, 0 if they stay fixed
   * - 19
     - chains whose deskew buffer must overflow in the run, one bit each
   * - 20 to 31
     - zero

Events (``events.hex``), each five words: kind, target, field, offset,
argument. The event happens when lane 0's stream reaches line
``fields[field][0] + offset`` (the offset is 32-bit two's complement, so a
negative offset names a line before the field's marker). The bench applies
the events in the order of the file.

.. list-table::
   :header-rows: 1

   * - kind
     - action
     - target
     - argument
   * - 1
     - write the start command; the model places the sweep's first field at
       least 128 lines after this event
     - unused
     - unused
   * - 2
     - write the dump command; if the sweep's last field has ended, first
       wait until every report before it has left, otherwise write it at once
       and expect it to be refused
     - unused
     - unused
   * - 3
     - write a register
     - address
     - value
   * - 4
     - assert ``rst_lane_n[target]``
     - chain
     - length in ns
   * - 5
     - assert ``rst_core_n``
     - unused
     - length in ns
   * - 6
     - assert ``rst_cfg_n``
     - unused
     - length in ns
   * - 7
     - hold ``res_ready`` low
     - unused
     - length in ns
   * - 8
     - read ``STATUS``, expect bits 11:8 equal to bits 3:0 of the argument,
       then clear them
     - unused
     - expected bits 11:8, in bits 3:0
   * - 9
     - write a command and assert ``rst_core_n`` for 60 ns, the argument's
       time after ``cfg_req`` of that write rose; the model executes the
       command after the reset
     - command (1 start, 2 dump)
     - time from the rise of ``cfg_req`` to the reset, in ps
   * - 10
     - assert ``rst_cfg_n`` for 60 ns, the argument's time after the core
       reset of the event 9 on the same line ended; the bench still expects
       the command executed, with the configuration programmed before the
       cfg reset, and the model refuses a gap of under four ``core_clk``
       cycles
     - unused
     - time from the end of the core reset to the cfg reset, in ps

Events that the model needs for its expected output are in the streams
themselves. A missing marker is a field whose marker word has ``lane_start``
low. Inside a field, a single line with ``lane_valid`` low is an idle clock
that loses no sample, and a run of eight or more such lines is a stopped lane
whose words are lost. The model refuses a case with a run of two to seven,
because its outcome depends on timing. Idle lines carry random data that never
equals a neighbouring word, so a chain that takes an idle word shows it.

How the model decides alignment
-------------------------------

The model does not simulate cycles. It decides, for each field and chain,
whether the chain is aligned, from the rules of the specification:

- Idle clocks delay a lane. The widest spread in arrival time of any word
  of a field over the aligned chains must stay within the larger of the
  marker skew and ``DESKEW_DEPTH`` entries, or the model refuses the case.
- A chain is skipped for a field when its marker is missing, when the field
  is the first after a lane reset that ended less than 100 lines before the
  field's marker, or when its marker arrives ``DESKEW_DEPTH`` +
  ``WINDOW_MARGIN`` + 4 entries or more after the first chain's (lane delay
  and stream position together). A skew in between is not used in a case
  whose records are compared exactly.
- A chain whose lane is reset in a field loses the record of every slot
  whose window has not ended when the reset comes, which is all eight when
  the reset comes in the marker window or in the window of slot 0. A chain
  whose lane stops in slot w before the window's last tap loses slots w to
  7, and one that stops after the window's last tap loses slots w+1 to 7.
  The model refuses a reset or a stop near a window's end, and a reset
  after the last window.
- A chain whose lane is reset in the marker window loses its marker, and
  the window then closes on the other chains. The model refuses a case in
  which the earliest of the other chains would change which chains are
  skipped as late.
- A disabled chain's records are not valid and carry no chain error.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - A full sweep of 32 sectors, 8 weight vectors and 8 chains at the full
       lane rate, with drifting phases and skews up to the depth. Every dump
       word and report word matches. Prints ``FIGURE report_cycles`` (core
       cycles from the lane clock edge that launches the last word of the
       last field on the latest lane to the last report word) and
       ``FIGURE sustained_gsps`` (the sum over the lanes of each lane's
       samples from its first field's marker word to its last field's last
       word, divided by that lane's own time span, 0 unless every word
       matched). A second workload run stalls ``res_ready`` and idles the
       lanes, with random power-up state.
   * - ``passes``
     - A one-pass sweep, then a two-pass sweep over fewer sectors on the same
       banks, with the shortest field gap: entries accumulate over passes,
       the first pass overwrites the older sweep, and pass flags follow the
       records, not the field counter (DR-2). In the second sweep one chain
       is disabled and two chains miss a marker, one in the first pass and
       one in the last, so the dump shows zero entries for the disabled chain
       and flagged one-pass sums, never the older sweep's data (second review
       case 4). Every
       lane idles four times in each field, three of them in the pattern
       idle, word, idle, word, idle, which lets the elastic buffer's reader
       catch up with its writer.
   * - ``skew``
     - Chain skew of exactly ``DESKEW_DEPTH`` entries (aligned), one chain
       beyond the upper bound (skipped, flagged, and back at the next field),
       and a sweep armed between two chains' markers (DR-1, DR-3, second
       review cases 1 and 2). Chain 0 is also 27 entries late in one field,
       so it is skipped and discards. A chain that kept writing its late
       entries would overflow its deskew buffer and set the flag.
   * - ``tolerance``
     - One chain's skew grows by one word per field. Entries are either
       correct or flagged, and the run prints ``FIGURE deskew_tolerance``,
       the largest skew in samples below which every field was aligned.
   * - ``faults``
     - A missing marker, lanes stopped for 40 lane clocks without a reset
       (chains 0, 5 and 3 in three fields), and a lane reset of chain 6 in
       mid-field: only that chain's records are lost, the sweep ends and the
       report is sent (DR-3, DR-11, second review cases 3 and 6). Lanes idle
       inside fields and for five to eight clocks before each marker.
   * - ``rearm``
     - Fields arrive between two sweeps, and a chain disabled in one sweep is
       enabled in the next (DR-4). A third sweep runs with ``SLOT_LENGTH``
       1026, so each partition's entry counter passes 4,096 within a field.
   * - ``resets``
     - Core, cfg and lane resets each alone in mid-traffic, with the command
       toggles at 0 and at 1, and a register access in the first cycle after
       each reset ends (DR-5, second review case 5). Chain 0's lane is the
       latest, so its credits pace the advances. Its lane is reset late in a
       field and it must take the next field's marker, whose field carries
       the strongest beam of the report. One start is written
       during a core reset, so the core takes it in its first cycle after
       the reset while the partitions are still in reset. A credit that a
       partition sent from reset would then let the top read its deskew
       buffer empty, and its records would be flagged. That shows only once
       an idle lane clock empties the buffer of the pacing chain, so the run
       that plays this case pauses the lanes (``+pause=97``).
   * - ``reset_all``
     - Every reset together at its minimum length from a random state, then a
       full check of a short sweep.
   * - ``conflicts``
     - Dump during a sweep, start during a stalled report, ``res_ready`` low
       for a long time, unknown command, out-of-range values (DR-6). Sector 0
       carries the 16 strongest entries, so the ranker's list fills with one
       sector and the report holds a single beam.
   * - ``fullscale``
     - Sixteen passes of full-scale fields and equal energies on several
       beams: no overflow, and ties broken by chain, sector and weight
       vector (DR-7).
   * - ``overflow``
     - Chain 7 is disabled and lane 7 runs at 625 MHz until ``CHAIN_FLAGS``
       shows its elastic buffer overflow, then at 440 MHz again. The flag is
       set and the other chains are unaffected (DR-11). Chain 0's markers
       come 1,100 entries after the others', so chain 0 is skipped, writes
       its own field while the others' field runs, and overflows its deskew
       buffer, which ``CHAIN_FLAGS`` must show at the end.

The bench also checks, in every run, that no deskew buffer is read empty and
that no elastic or deskew buffer overflows except where ``setup.hex`` or the
fast lane allows it, through the ``CHAIN_FLAGS`` register read after every
sweep. It fails a run when ``cfg_ack`` for a command comes more than 30 ns
into a core reset, the time in which the cfg side must see the reset.

Case groups
-----------

A group is a folder of cases in ``tests/cases/``, one case to a subfolder,
with a README that lists them. The bench plays each group's cases after the
own case of the runs named below, with ``+tests=``.

.. list-table::
   :header-rows: 1

   * - group
     - run
     - what it shows
   * - ``reset_window``
     - ``tolerance``
     - Chain 1's lane is reset for 60 ns while chain 7 has no marker, so the
       marker window closes on a count. The reset is moved in steps of one
       core cycle so that chain 1's flush reaches the top from three cycles
       before to three cycles after the window's close, and two more cases
       reset it in the windows of slots 0 and 4. Chain 1 loses the slots
       whose window has not ended, and no other chain loses a record (DR-18).
   * - ``restart``
     - ``reset_all``
     - A start is written as a sweep of fields with ``SLOT_LENGTH`` 1024 ends,
       so that the core takes it from one cycle before to three cycles after
       the first cycle in which the chains are disarmed. In the cycle before
       and in that first cycle the start is refused, because the sweep still
       runs. Later it runs a sweep in which every field is aligned (DR-17).
   * - ``window_limit``
     - ``rearm``, ``conflicts``, ``fullscale``
     - The marker window closes on the count of the fullest chain.
       ``back_to_back_missing`` and ``back_to_back_late`` send four fields
       with no lane word between them, with chain 7 four lane words ahead of
       the others and chain 3's marker missing or 30 entries late. Chain 7
       holds the most entries when each window opens and must stay aligned
       in every field. In ``first_reset`` the lane of chain 4, whose marker
       comes first, is reset in each field's marker window, and in
       ``first_stop`` it stops after 1 to 6 words while another chain sends
       nothing. Only chain 4 and the silent chain lose records (DR-19).
   * - ``stop_after_count``
     - ``reset_all``, ``conflicts``
     - Twelve fields with ``SLOT_LENGTH`` 384 and 464, in which one chain is
       30 entries late or has no ``lane_start``, so every window closes on
       the count. In every field another lane stops for 40 to 60 lane clocks
       after its first or second word. Only the stopped chain and the late
       chain lose records, and no deskew buffer overflows. With a buffer of
       ``DESKEW_DEPTH`` + 16 entries the healthy chains overflow (DR-21).
   * - ``core_reset_command``
     - ``skew``
     - The core is reset 38, 42, 46 or 50 ns after ``cfg_req`` of a command
       rose (event 9), after the core has taken the command and before its
       ``cfg_ack``. Each case does this for a start with no sweep running,
       a dump after the report, a start refused for its window, and a dump
       written during a sweep, which the reset ends. Each command must be
       carried out after the reset, with ``cfg_ack`` then: the sweep runs
       and reports, each dump leaves whole, and the refused start sets
       ``START_REFUSED`` (DR-20).
   * - ``cfg_reset_command``
     - ``faults``, ``passes``, ``resets``
     - A start and then a dump are each taken by the core just before a
       core reset (event 9, 46 ns after ``cfg_req``), and a cfg reset of
       60 ns follows the core reset 6, 16 or 26 ns after it ended (event
       10), in the first, second and third ``cfg_clk`` cycle. The cfg reset
       abandons the transfer, so no ``cfg_ack`` comes for it, and each
       command must still be carried out once: the sweep runs and reports,
       and the dump leaves whole (DR-22).

The cases of ``first_stop`` and ``stop_after_count`` are not played with
``+pause=``. A stopped or silent lane misses the bench's pauses, which would
move it ahead of the other lanes by two entries for each pause missed.

Mutation runs and formal proofs
-------------------------------

Sign-off draws mutants of the partition and of the top and runs the twelve
bench runs on each. A mutant that no legal input can reach is answered by a
proof in ``tests/formal/`` instead of a test. You run every proof with
``make formal``, which fails on any failed, undecided or broken task. Its
README lists each proof with its mutated line and the input rule it assumes.

The figures below come from ``signoff run signoff/rxss_chain.toml --only
mutants`` and ``signoff run signoff/rxss_top.toml --only mutants`` on the
working tree of the commit that added ``+pause=97`` to the ``resets`` run
(the top's figures from the commit before it, whose runs differ only there).
The partition counts include the partition's flush bench
(``tests/chain_flush_tb.sv``), which alone catches partition mutant 6. The
top-level testbench alone, which binds at a release, catches 28 of the
partition's 30.

.. list-table::
   :header-rows: 1

   * - level
     - all mutants caught
     - control mutants caught
   * - partition
     - 29 of 30
     - 18 of 20
   * - top
     - 28 of 30
     - 20 of 20

These mutants still survive the bench:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason
   * - partition 27
     - a write into a full deskew buffer counts as an overflow in the cycle
       of a skip
     - The bench has no case in which a chain is skipped in the cycle of a
       write into its full deskew buffer. The one path known to lead there,
       a start taken in the cycle after the chains are disarmed (DR-17), is
       closed by the two cycles in which the top holds the credit counts
       clear after a start. No proof shows the mutant unreachable.
   * - partition 101
     - ``sts_elastic_overflow`` follows the flag during a core reset
     - Proved unobservable with the 60 ns minimum core reset
       (``chain_status_reset.sby``).
   * - partition 104
     - ``held_upper`` is set when the held word runs out
     - Proved equivalent at every output outside mode ``shift``
       (``deskew_held_upper.sby``, at a depth of 4 entries).
   * - top 7
     - bit 1 of the saturated bank energy inverted
     - Proved unreachable with ``PASS_COUNT`` at most 16
       (``bank_pipeline.sby``).
   * - top 30
     - the SRAM address ignores a pending write
     - Proved to give the same address, because the record address holds
       for a slot (``bank_pipeline.sby``).
