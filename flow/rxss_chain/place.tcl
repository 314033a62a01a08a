# Partition placement hook

# Stitch the four chains from the global placement
source $::env(RXSS_FLOW)/scan.tcl
scan_stitch 4 core_clk {core_clk lane_rclk}
