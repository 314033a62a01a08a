Partition clock tree
====================

The stock tree builder missed the core clock budget of ``rxss_chain`` by a
wide margin. Measured on the placed partition at SS with the clock wires
timed as M5, it gave 312 to 381 ps of insertion and 69 ps of skew, against
250 ps and an aim of 50 ps. A list of BUFx12 alone changed little (308 to
378 ps).

Cause
-----

The path report of the latest register showed where the time went:

.. code-block:: text

   42.6   42.6 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
   27.6   70.2 ^ clkbuf_1_1__f_core_clk/Y (BUFx24_ASAP7_75t_L)
   32.7  102.9 ^ clkbuf_leaf_8_core_clk/Y (BUFx12_ASAP7_75t_L)
   28.0  131.0 ^ u_correlator/gate[8].u_stage_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
   33.4  164.4 ^ clkbuf_0_u_correlator/stage_clk[8]/Y (BUFx24_ASAP7_75t_L)
   45.1  209.5 ^ clkbuf_2_3_0_u_correlator/stage_clk[8]/Y (BUFx12_ASAP7_75t_L)
   51.5  261.0 ^ clkbuf_5_26__f_u_correlator/stage_clk[8]/Y (BUFx24_ASAP7_75t_L)
   34.4  295.4 ^ clkbuf_leaf_26_u_correlator/stage_clk[8]/Y (BUFx12_ASAP7_75t_L)

Two things add up. The 965 ungated registers share the ``core_clk`` net with
the 40 clock gates, so the builder spans the whole partition with three
levels before any gate is reached. Below the last correlator stage gate,
one ICGx1 feeds 3,912 registers spread over the whole partition, which takes
four more levels. The builder's own latency balancing then delays the short
branches to the long one.

Fix
---

The tree is now built from the structure up, in ``flow/rxss_chain/cts_tree.tcl``
and ``flow/rxss_chain/cts_repair.tcl``:

- Stage gates with more than 1,000 registers are copied, each copy with the
  same enable and the registers of one half or quarter of the partition
  (gate 7 in two, gate 8 in four). Every stage gate is an ICGx4.
- The deskew row gates are ICGx4 as well.
- The ungated registers hang on two BUFx16f taps and the 32 row gates on two
  more, so that ``core_clk`` reaches only 16 branch heads.
- Two BUFx24 roots at the ``core_clk`` pin drive the heads of each half.
  Roots placed at the middle of each half left 35 ps in an unbuffered wire
  from the pin.
- The tree builder builds only the nets below the heads (``-clk_nets``), with
  BUFx12 and a BUFx24 root. The branches are then balanced at SS by chains of
  BUFx2 ahead of the early heads, from the measured latency of each branch.

Results
-------

All figures are at SS, clock wires as M5, placement parasitics, rising edge
at the register clock pins.

.. list-table::
   :header-rows: 1

   * - tree
     - core insertion (ps)
     - core skew (ps)
     - lane insertion (ps)
   * - stock
     - 312 to 381
     - 69
     - 143 to 160
   * - stock, BUFx12 list
     - 308 to 378
     - 70
     - 144 to 159
   * - own, roots in each half
     - 226 to 276
     - 50
     - 136 to 151
   * - own, roots at the pin, row gates unbuffered
     - 205 to 264
     - 60
     - 136 to 151
   * - own, roots at the pin, row nets built
     - 213 to 257
     - 44
     - 136 to 152

A row gate that drove its 33 registers unbuffered gave 105 ps of clock slew
at TT, against the sign-off limit of 60 ps, so the row nets are built by the
tree builder too. The worst register clock pin slew at TT is then 25 ps.

The balancing leaves the branch middles 21 ps apart (241 to 263 ps against a
target of 250 ps). A BUFx2 pad adds 10 to 25 ps with its load and with the
trunk edge that it sharpens, and the later passes shift every branch a few
ps as the trunk loses load, so a finer balance was not reached. The routed
figures are in the next record.

Hold repair after the tree added 5,999 buffers at a hold margin of 10 ps,
most of them on scan steps from QN to SI, which fail at FF by the leaf skew
alone. At a margin of 20 ps the repair stopped at the stock cap of 20% of the
instances (RSZ-0060) after 7,012 buffers, so the margin was lowered and the
cap raised to 40%.
