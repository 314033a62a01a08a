Top placement
=============

The top was floorplanned from the real partition size: a die of 487 x
253.8 um, the north row P0 to P3 from x = 2 um, the south row P4 to P7 flush
east, 10 um channels, the PLL keep-out at 414.7 to 487 um by 155.7 to
253.8 um with a placement blockage and routing blockages on every layer, and
the eight banks in one row in the spine, unrotated. The supply mesh is on M8
and M9, with M7 straps joining the partitions' M6 pins.

Setup at SS with ideal clocks is met: the worst core path has +68.9 ps, from
``res_ready`` to ``u_link/dump_address[0]``. Lane inputs into the partition
pins have +144 ps, the register port +4,103 ps and the crossings +313 ps.
SLVT cells are 21.9% of the top's own cells and 12.4% over the whole design.
The top's own chains 8 to 11 hold 1,613, 1,613, 1,613 and 1,611 flops, with
the 158 ``cfg_clk`` flops in the middle of chain 8 between two lockup
latches.

The placed top logic sits in the spine, and the southwest block is nearly
empty, since no region pulls the register file, ranker and result link
there. The top's lane ports have no input buffers, because the placer put
them inside the blocked partition rows, where they could not be legalized.
The partitions buffer their lane inputs themselves.

The floorplan check found 6,180 supply pins without a net after placement,
as in the partition, and the same ``global_connect`` fixes it.
