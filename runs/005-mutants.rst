Mutants and idle lane clocks
============================

The first mutant run on the top, with the eleven runs of the first bench,
caught 24 of 30 mutants over all modules (85% is needed) and 18 of 20 in
control logic.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 789 s
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
         note: survivor 9 (all): rtl/sync_cell.sv:12: u_chain_0.u_elastic.gray_bit[2].u_write_gray_sync.stage2 stuck at 0
         note: survivor 10 (all): rtl/lane_capture.sv:14: u_chain_3.u_capture.capture_valid stuck at 1

Three survivors (9, 20 and 25) made the elastic buffer's core side read a
word one position early. With lanes running without a pause the
synchronizer latency of two to three core cycles exceeds the lane word
period, so the early word has already been written and nothing changes. A
fourth (10) wrote a word on every lane clock, which shows only when a lane
idles inside a field. The specification did not yet say what an idle lane
clock means, so it was defined (one at a time inside a field, any number
between fields) and the cases were given isolated idle clocks with random
data inside the fields of four runs, idle runs of five to eight clocks before
markers, and lane stops on three different chains.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - all modules
     - 24 of 30
     - 28 of 30
   * - control logic
     - 18 of 20
     - 20 of 20

Two survivors remain and are taken as unreachable. Survivor 7 inverts a bit
of the all-ones constant of the bank's saturating add, which no legal sweep
uses, because 16 full-scale records sum to 2^31. Survivor 30 holds the bank
address multiplexer on the read address during a write, which changes
nothing, because a write always goes to the address read two cycles before
and records of one bank are 192 cycles apart.
