# rxss_chain functional mode

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name lane_rclk -period 2272 [get_ports lane_rclk]
set_clock_uncertainty -setup 70 [get_clocks lane_rclk]
set_clock_uncertainty -hold 10 [get_clocks lane_rclk]

# Test controls
# Hold test mode off, so that every clock mux and clock gate is functional.
set_case_analysis 0 [get_ports test_mode]

# scan_clk reaches only the lane clock mux, which selects lane_rclk in this mode.
set_case_analysis 0 [get_ports scan_clk]

# The flow leaves scan_en free so that the stitched shift paths get hold repair.
if {![info exists ::env(RXSS_FLOW_SDC)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk lane_rclk}]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# Lane interface
set lane_inputs [get_ports {lane_valid lane_start lane_data[*]}]
set_input_delay -clock lane_rclk -max 900 $lane_inputs
set_input_delay -clock lane_rclk -min 60 $lane_inputs

# Spine interface, registered on both sides
set core_edge [at_mean_arrival core_clk]
set spine_inputs [get_ports {rst_core_n ctl_* aln_arm aln_start aln_skip aln_advance scan_en scan_in[*]}]
set_input_delay {*}$core_edge -max 400 $spine_inputs
set_input_delay {*}$core_edge -min 0 $spine_inputs
set_output_delay {*}$core_edge -max 400 [all_outputs]
set_output_delay {*}$core_edge -min 0 [all_outputs]

# Clock crossings
# Every other transfer between the clocks is qualified by a synchronized pointer or flag. The specification's partition limit of 800 ps binds them all.
set_max_delay 800 -ignore_clock_latency -from [get_clocks lane_rclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_rclk] -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_rclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_rclk]

# The lane reset is asserted asynchronously and released through its own reset_sync.
set_input_delay -clock lane_rclk 0 [get_ports rst_lane_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_lane_n]
set_false_path -hold -from [get_ports rst_lane_n]

# The flow swaps in scan flops after its first read, which drops exceptions on the old cells, so it reads this part again then.
if {![info exists ::env(RXSS_FLOW_SDC)] || [info exists ::rxss_scan_swapped]} {
  # Crossing registers
  proc crossing_cells {pattern filter what} {
    set found [get_cells -hierarchical $pattern -filter $filter]
    if {[llength $found] == 0} {
      error "rxss_chain: no $what matches $pattern"
    }
    return $found
  }

  set write_gray [crossing_cells u_elastic/write_gray* "ref_name =~ *DF*" "write pointer register"]
  set read_gray [crossing_cells u_elastic/read_gray* "ref_name =~ *DF*" "read pointer register"]
  set sync_cells [crossing_cells *stage1 "ref_name !~ DFFASRHQN*" "synchronizer first stage"]
  set sync_inputs [get_pins -of_objects $sync_cells -filter "lib_pin_name == D"]

  # Status and reset synchronizers may be driven from either side, so their first stages get the same bound.
  set_max_delay 800 -ignore_clock_latency -to $sync_inputs
  set_false_path -hold -to $sync_inputs

  # The specification limits each Gray pointer bus to 800 ps from its source register to the first synchronizer stage.
  set_max_delay 800 -ignore_clock_latency -from $write_gray -to $sync_inputs
  set_false_path -hold -from $write_gray -to $sync_inputs
  set_max_delay 800 -ignore_clock_latency -from $read_gray -to $sync_inputs
  set_false_path -hold -from $read_gray -to $sync_inputs
}
