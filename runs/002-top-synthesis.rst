Top trial synthesis
===================

The first synthesis of ``rxss_top`` with the partitions as black boxes gave
41,617 cells of the top's own and 5,260 um2 plus the eight banks, against a
plan of about 16,000 cells. The count is below the sign-off size bar of
48,000 (1.5 times the limits file's 32,000).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - ``beam_ranker``
     - 14,715
     - 3,500
   * - ``bank_pipeline`` (8)
     - 11,952
     - 4,000
   * - ``record_crossbar``
     - 7,609
     - 3,000
   * - ``result_link``
     - about 4,900
     - 1,500
   * - ``sweep_control``
     - about 1,600
     - 1,500
   * - ``register_file`` and ``config_crossing``
     - 659
     - 2,500

The plan underestimated three units. The ranker holds 16 list entries and an
eight-entry input queue, each about 100 bits wide, and every list position
compares a 43-bit key and selects among three sources in one cycle. Each bank
pipeline registers a 64-bit record, reads 64 bits, and adds, saturates and
compares in its accumulate stage. The crossbar registers 512 record bits twice
and rotates them through 512 eight-to-one multiplexers. These follow from the
specified function, so nothing was removed.

A later change registers only the record bits that can be non-zero at the
crossbar's input (``RECORD_LIVE_BITS``), because the partitions drive the
reserved bits as constants and the registers behind them had no timing arc.
