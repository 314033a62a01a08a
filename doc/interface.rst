RXSS interface
==============

This is what you see at the ports and registers of ``rxss_top`` and of its
partition ``rxss_chain``. The behaviour behind them is in the RXSS
specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``lane_rclk``
     - in
     - 8
     -
     - lane clocks, 440 MHz; bit i is chain i's
   * - ``rst_lane_n``
     - in
     - 8
     - async
     - lane resets, active low
   * - ``lane_valid``
     - in
     - 8
     - ``lane_rclk[i]``
     - lane word present
   * - ``lane_start``
     - in
     - 8
     - ``lane_rclk[i]``
     - word holds the first sample of a training field
   * - ``lane_data``
     - in
     - 512
     - ``lane_rclk[i]``
     - chain i's word in bits 64i+63 to 64i
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - transfer requested
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - write (1) or read (0)
   * - ``cfg_addr``
     - in
     - 8
     - ``cfg_clk``
     - register word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - transfer done
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid with ``cfg_ack``
   * - ``res_valid``
     - out
     - 1
     - ``core_clk``
     - result word present
   * - ``res_ready``
     - in
     - 1
     - ``core_clk``
     - beam controller takes the word
   * - ``res_last``
     - out
     - 1
     - ``core_clk``
     - last word of a frame
   * - ``res_data``
     - out
     - 32
     - ``core_clk``
     - result word
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 200 MHz
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` on every clock mux and bypasses the reset
       synchronizers
   * - ``scan_in``
     - in
     - 12
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - ``scan_clk``
     - scan chain outputs

Port timing at the top: lane inputs arrive 60 ps to 900 ps after the rising
edge of their ``lane_rclk`` pin. The result link has 450 ps outside the block
in each direction, the register port 5.0 ns, and the scan ports 2.5 ns in mode
``shift``.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``lane_rclk``
     - in
     - 1
     -
     - lane clock
   * - ``rst_lane_n``
     - in
     - 1
     - async
     - lane reset, active low
   * - ``lane_valid``, ``lane_start``
     - in
     - 1
     - ``lane_rclk``
     - as at the top
   * - ``lane_data``
     - in
     - 64
     - ``lane_rclk``
     - lane word
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - ``core_clk``
     - core reset, active low, synchronous
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in``
     - in
     - 4
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - ``scan_clk``
     - scan chain outputs
   * - ``ctl_enable``
     - in
     - 1
     - ``core_clk``
     - chain enabled for the sweep
   * - ``ctl_slot_length``
     - in
     - 12
     - ``core_clk``
     - samples per slot
   * - ``ctl_window_start``
     - in
     - 12
     - ``core_clk``
     - first window tap
   * - ``ctl_window_length``
     - in
     - 7
     - ``core_clk``
     - window taps
   * - ``aln_arm``
     - in
     - 1
     - ``core_clk``
     - level: act on start markers
   * - ``aln_start``
     - in
     - 1
     - ``core_clk``
     - pulse: start the field with data
   * - ``aln_skip``
     - in
     - 1
     - ``core_clk``
     - pulse: run the field without data, or drop out of the running field
   * - ``aln_advance``
     - in
     - 1
     - ``core_clk``
     - pulse: advance one entry
   * - ``aln_marker``
     - out
     - 1
     - ``core_clk``
     - level: marker entry at the head, waiting for a start
   * - ``aln_credit``
     - out
     - 1
     - ``core_clk``
     - pulse: one entry written for alignment
   * - ``aln_flush``
     - out
     - 1
     - ``core_clk``
     - pulse: deskew buffer flushed by a lane reset or an overflow
   * - ``rec_valid``
     - out
     - 1
     - ``core_clk``
     - pulse: record present
   * - ``rec_data``
     - out
     - 64
     - ``core_clk``
     - record
   * - ``sts_elastic_overflow``
     - out
     - 1
     - ``core_clk``
     - sticky: elastic buffer dropped a word since the last lane or core reset
   * - ``sts_deskew_overflow``
     - out
     - 1
     - ``core_clk``
     - sticky: deskew buffer dropped an entry since the last lane or core reset
   * - ``sts_lane_reset``
     - out
     - 1
     - ``core_clk``
     - level: the lane side is in reset

The ``ctl_*`` inputs are static while the chain is armed. Every ``core_clk``
input and output is registered inside the partition.

Register port
-------------

A transfer starts when ``cfg_req`` is high and ends in the cycle in which
``cfg_ack`` is high. You must hold ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
stable from the first cycle of ``cfg_req`` to that cycle. ``cfg_ack`` is high
for exactly one cycle per transfer, and ``cfg_rdata`` is valid in that cycle
(zero for a write). If ``cfg_req`` is still high in the cycle after
``cfg_ack`` it starts the next transfer. A register read or write takes two
``cfg_clk`` cycles. A write of the command register takes until the core has
taken the command, about nine ``cfg_clk`` cycles, and longer while the core
is in reset.

Registers
---------

Addresses are word addresses. An address not listed reads 0 and ignores
writes, and the transfer completes normally. Writes to ``ID`` and
``CHAIN_FLAGS`` are ignored in the same way, without ``VALUE_REFUSED``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - R
     - 0x52585353
     - block identifier
   * - 0x01
     - ``COMMAND``
     - W
     - 0
     - 1 starts a sweep, 2 starts a metric dump; reads 0
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0
     - see below
   * - 0x03
     - ``CHAIN_ENABLE``
     - RW
     - 0xFF
     - bits 7:0, chain i enabled
   * - 0x04
     - ``SECTOR_COUNT``
     - RW
     - 32
     - bits 5:0, 1 to 32
   * - 0x05
     - ``PASS_COUNT``
     - RW
     - 1
     - bits 4:0, 1 to 16
   * - 0x06
     - ``SLOT_LENGTH``
     - RW
     - 384
     - bits 11:0, even, 384 to 4094 samples
   * - 0x07
     - ``WINDOW_START``
     - RW
     - 256
     - bits 11:0, even, 256 to 4094
   * - 0x08
     - ``WINDOW_LENGTH``
     - RW
     - 64
     - bits 6:0, even, 2 to 64
   * - 0x09
     - ``CHAIN_FLAGS``
     - R
     - 0
     - see below

A write of a value outside a register's range, or of an odd value where the
register must be even, is refused: the register keeps its value and
``VALUE_REFUSED`` is set. The value is the whole 32-bit write data, so a
write with a bit set above the register's field is refused in the same way.
This holds for ``CHAIN_ENABLE`` too, which has no range of its own, so a
write with any of bits 31:8 set is refused. A write of any other value than
1 or 2 to ``COMMAND`` is refused with ``COMMAND_REFUSED`` set, and nothing
is sent to the core.

``STATUS``:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``SWEEP_RUNNING``
     - a sweep runs, from the start being taken to the later of the report
       being copied and the last field's last advance
   * - 1
     - ``REPORT_LEAVING``
     - the beam report is on the link
   * - 2
     - ``DUMP_LEAVING``
     - a metric dump is on the link
   * - 3
     - ``CORE_RESET``
     - the core is in reset
   * - 8
     - ``START_REFUSED``
     - sticky: a start was refused
   * - 9
     - ``DUMP_REFUSED``
     - sticky: a dump was refused
   * - 10
     - ``VALUE_REFUSED``
     - sticky: a register write was refused
   * - 11
     - ``COMMAND_REFUSED``
     - sticky: an unknown command was written
   * - 12
     - ``RECORD_ORDER``
     - sticky in the core until its reset: a record arrived with an
       unexpected slot index

Bits 0 to 3 and 12 are synchronized from the core. A write of 1 to bits 8 to
11 clears them, and a write of 0 leaves them.

``CHAIN_FLAGS``, synchronized from the core:

.. list-table::
   :header-rows: 1

   * - bits
     - meaning
   * - 7:0
     - enabled chain i was skipped or dropped in at least one field of the
       last or running sweep (cleared when a start is taken)
   * - 15:8
     - chain i's elastic buffer overflowed since its last lane or core reset
   * - 23:16
     - chain i's deskew buffer overflowed since its last lane or core reset

Result frames
-------------

Beam report
~~~~~~~~~~~

Seventeen words, sent once at the end of every sweep:

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - header: bits 31:24 = 0x52, bits 15:12 = number of beams (0 to 8), bits
       7:0 = ``CHAIN_FLAGS`` bits 7:0 when the report is copied, other bits
       zero
   * - 1 + 2b
     - beam b energy (bank energy, 32 bits)
   * - 2 + 2b
     - beam b description: bit 31 beam present, bit 30 saturated, bit 29
       chain error, bits 28:24 repeat count, bits 23:16 peak delay, bits
       12:8 sector, bits 6:4 weight vector, bits 2:0 chain, other bits zero

Beams are sent best first. Words of beams that were not found are zero.
``res_last`` is high with word 16. A chain that is dropped after the copy, in
the last field's advances after the last slot's window, keeps every record
valid and shows only in ``CHAIN_FLAGS``.

Metric dump
~~~~~~~~~~~

4,096 words: for each address a = 0 to 255 (sector a / 8, weight vector
a mod 8), for each chain c = 0 to 7, two words of that entry:

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - energy (bits 63:32 of the entry)
   * - 1
     - bits 31:0 of the entry: peak power, peak delay, flags with the repeat
       count

The entry of chain c at address a lies in bank (c + a mod 8) mod 8.
``res_last`` is high with word 4095. A dump reads the banks as they are, so it
shows the last sweep's entries. Entries of sectors beyond that sweep's sector
count hold older data.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - start while a sweep runs, or while a report or dump is leaving
     - refused, ``START_REFUSED`` set
   * - dump while a sweep runs, or while a report or dump is leaving
     - refused, ``DUMP_REFUSED`` set
   * - register write while a sweep runs
     - taken by the register; the running sweep keeps the configuration it
       latched, and the new value applies from the next start
   * - read of ``STATUS`` or ``CHAIN_FLAGS`` while a bit changes
     - either the old or the new value of that bit
   * - write of 1 to a sticky bit in the cycle it is set again
     - the bit is set after the write (the set wins)
   * - core reset while a report or dump leaves
     - the frame is dropped; ``res_valid`` falls with the reset and the link
       is idle after it
   * - core reset while a command is in the crossing
     - the command is executed after the core reset ends, also when the
       core took it just before the reset, and ``cfg_ack`` follows then. A
       ``cfg_ack`` in the first 30 ns of the core reset can still belong to
       a command that the core took before the reset and the reset aborted
   * - cfg reset during a transfer
     - no ``cfg_ack``; a command that had reached the core completes there,
       also when the core took it just before a core reset and
       ``rst_cfg_n`` falls four ``core_clk`` cycles or more after
       ``rst_core_n`` rises
   * - lane reset of chain i during a sweep
     - chain i's remaining records of the running field are flagged; it
       rejoins at its next marker
   * - first transfer after a reset ends
     - served normally from the first ``cfg_clk`` cycle after ``rst_cfg_n``
       is released through its synchronizer (two cycles); a command waits for
       the core
