Partition trial synthesis
=========================

The first synthesis of ``rxss_chain`` at the planned ``DESKEW_DEPTH`` of 16
(Yosys with kept hierarchy, ABC delay mapping without the stock adder map,
LVT, RVT and SLVT, WC corner) gave 32,541 cells and 4,914 um2, of which 63%
is sequential (10,561 flops before scan).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - ``golay_correlator``
     - 18,025
     - 15,000
   * - ``energy_unit``
     - 6,552
     - 5,000
   * - ``deskew_buffer`` (32 entries)
     - 4,102
     - 2,000
   * - ``elastic_buffer``
     - 3,056
     - 2,500 with capture
   * - ``chain_control``
     - 494
     - 1,000
   * - ``lane_capture`` and glue
     - about 300
     -

The count is 25% over the planned 26,000. The excess is in units whose size
does not depend on the deskew depth. The correlator holds 7,916 flops of
delay line and stage registers, each stage behind its own clock gate (without
the gates every delay-line bit needs a hold multiplexer, and a standalone
synthesis gave 28,940 cells). The energy unit splits each 17-bit square into
byte products for 1 GHz, twelve partial products in all. The deskew buffer
holds ``DESKEW_DEPTH`` + 16 entries of 33 bits with a 32-to-1 read
multiplexer.

A depth of 8 would remove 8 of the 32 entries, about 1,000 cells, and bring
the partition to about 31,500, still 21% over the plan, while it halves the
deskew tolerance to 16 samples (9 ns). The depth stays at 16, which keeps the
planned tolerance of 32 samples. Nothing was padded or cut.
