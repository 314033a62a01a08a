# rxss_top functional mode

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

for {set chain 0} {$chain < 8} {incr chain} {
  create_clock -name lane_rclk_$chain -period 2272 [get_ports "lane_rclk\[$chain\]"]
  set_clock_uncertainty -setup 70 [get_clocks lane_rclk_$chain]
  set_clock_uncertainty -hold 10 [get_clocks lane_rclk_$chain]
}

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# Test controls
# Hold test mode off, so that every clock mux and clock gate is functional.
set_case_analysis 0 [get_ports test_mode]

# scan_clk reaches only the clock muxes, which select the functional clocks in this mode.
set_case_analysis 0 [get_ports scan_clk]

# The flow leaves scan_en free so that the stitched shift paths get hold repair.
if {![info exists ::env(RXSS_FLOW_SDC)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The metric banks have a typical view only, so they get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# Lane interfaces, timed from each lane_rclk pin
for {set chain 0} {$chain < 8} {incr chain} {
  set lane_inputs [get_ports "lane_valid\[$chain\] lane_start\[$chain\]"]
  for {set bit [expr {64 * $chain}]} {$bit < 64 * $chain + 64} {incr bit} {
    lappend lane_inputs [get_ports "lane_data\[$bit\]"]
  }
  set_input_delay -clock lane_rclk_$chain -max 900 $lane_inputs
  set_input_delay -clock lane_rclk_$chain -min 60 $lane_inputs
}

# Result link
set core_edge [at_mean_arrival core_clk]
set result_outputs [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$core_edge -max 450 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs
set_input_delay {*}$core_edge -max 450 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]

# Scan ports carry core registers in this mode as well
set_input_delay {*}$core_edge -max 450 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_edge -max 450 [get_ports scan_out[*]]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out[*]]

# Register port
set cfg_edge [at_mean_arrival cfg_clk]
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_edge -max 5000 $register_inputs
set_input_delay {*}$cfg_edge -min 0 $register_inputs
set_output_delay {*}$cfg_edge -max 5000 $register_outputs
set_output_delay {*}$cfg_edge -min 0 $register_outputs

# Clock crossings
# Configuration words are held static while the synchronized command toggle qualifies them, so every transfer is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# The partitions' rst_core_n also releases their lane reset_sync asynchronously, which their views time against lane_rclk.
for {set chain 0} {$chain < 8} {incr chain} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_rclk_$chain]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_rclk_$chain]
}

# Resets are asserted asynchronously and released through reset_sync or the partitions' own synchronizers.
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_lane_n[*]}]
set_input_delay -clock core_clk 0 [get_ports rst_core_n]
set_input_delay -clock cfg_clk 0 [get_ports rst_cfg_n]
for {set chain 0} {$chain < 8} {incr chain} {
  set_input_delay -clock lane_rclk_$chain 0 [get_ports "rst_lane_n\[$chain\]"]
}
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The flow swaps in scan flops after its first read, which drops exceptions on the old cells, so it reads this part again then.
if {![info exists ::env(RXSS_FLOW_SDC)] || [info exists ::rxss_scan_swapped]} {
  # Synchronizer first stages
  set sync_cells [get_cells -hierarchical *stage1 -filter "ref_name !~ DFFASRHQN*"]
  if {[llength $sync_cells] == 0} {
    error "rxss_top: no synchronizer first stage matches *stage1"
  }
  set sync_inputs [get_pins -of_objects $sync_cells -filter "lib_pin_name == D"]

  # Command toggles and status bits enter through sync_cell, bounded like the rest of the crossing.
  set_max_delay 1000 -ignore_clock_latency -to $sync_inputs
  set_false_path -hold -to $sync_inputs
}
