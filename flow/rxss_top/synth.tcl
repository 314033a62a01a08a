# Top synthesis hook

# Drop the parameters from the partition instances, because the partition is a hardened block and the gate netlist readers take no parameters on a cell.
setparam -unset DESKEW_DEPTH t:rxss_chain
setparam -unset BUFFER_DEPTH t:rxss_chain

# Map the sweep control's per-chain arrays (count, guard, stall) to flip-flops one word per chain.
# The stock memory pass merges their write ports into two wide words, so u_sweep/count[1][0] held chain 4's count
# and the RTL comparison paired it with the RTL's count[1][0].
memory -nowiden sweep_control*
