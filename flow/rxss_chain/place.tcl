# Partition placement hook

# Stitch the four chains from the global placement
source $::env(RXSS_FLOW)/scan.tcl
source $::env(RXSS_FLOW)/port_buffers.tcl
scan_stitch 4 core_clk {core_clk lane_rclk}

# Buffer the scan outputs, which the chains reached after the flow buffered its ports
foreach port {0 1 2 3} {
  port_buffers::output_buffer "scan_out\[$port\]" BUFx4_ASAP7_75t_R
}

# Build the test_mode tree to the clock gate and clock mux selects
port_buffers::input_tree test_mode 8 BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R 80
