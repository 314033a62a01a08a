# Top synthesis hook

# Drop the parameters from the partition instances, because the partition is a hardened block and the gate netlist readers take no parameters on a cell.
setparam -unset DESKEW_DEPTH t:rxss_chain
setparam -unset BUFFER_DEPTH t:rxss_chain

# Map the sweep control's per-chain arrays (count, guard, stall) to flip-flops one word per chain.
# The stock memory pass merges their write ports into two wide words, so u_sweep/count[1][0] held chain 4's count
# and the RTL comparison paired it with the RTL's count[1][0].
memory -nowiden sweep_control*

# Keep the read data register one flop a bit.
# Bits that only the ID read sets (25, 28 and 30) have the same next state, and merged into one flop
# they leave the RTL comparison two outputs without a register partner.
select -assert-count 1 {register_file*/$driver$cfg_rdata}
setattr -set keep 1 {register_file*/$driver$cfg_rdata}
