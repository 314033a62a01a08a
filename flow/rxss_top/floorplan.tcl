# Top floorplan hook

# Swap in the scan flops before the grid and placement see the cells
source $::env(RXSS_FLOW)/scan.tcl
scan_swap

# Read the constraints again, because exceptions on the swapped cells went with them
set ::rxss_scan_swapped 1
source $::env(RXSS_SDC_FUNC)
