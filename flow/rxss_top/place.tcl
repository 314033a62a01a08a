# Top placement hook

# Stitch chains 8 to 11 from the global placement
source $::env(RXSS_FLOW)/scan.tcl
source $::env(RXSS_FLOW)/port_buffers.tcl
scan_stitch 4 core_clk {core_clk cfg_clk} 8

# Buffer the scan outputs, which the chains reached after the flow buffered its ports
foreach port {8 9 10 11} {
  port_buffers::output_buffer "scan_out\[$port\]" BUFx4_ASAP7_75t_R
}

# Build the test_mode tree to the clock muxes, reset bypasses and partition pins
port_buffers::input_tree test_mode 4 BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R 80
