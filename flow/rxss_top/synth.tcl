# Top synthesis hook

# Drop the parameters from the partition instances, because the partition is a hardened block and the gate netlist readers take no parameters on a cell.
setparam -unset DESKEW_DEPTH t:rxss_chain
setparam -unset BUFFER_DEPTH t:rxss_chain
