# rxss_chain scan shift mode

# Clocks
# In shift the top's core mux sends scan_clk into core_clk, so one clock is defined on both ports.
create_clock -name scan_clk -period 5000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test controls
# Select scan_clk on every clock mux and force every clock gate on.
set_case_analysis 1 [get_ports test_mode]

# Shift, so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# lane_rclk reaches only the lane clock mux, which selects scan_clk in this mode.
set_case_analysis 0 [get_ports lane_rclk]

# The tester holds the lane resets released while shifting.
set_case_analysis 1 [get_ports rst_lane_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk scan_clk}]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# Ports
set scan_edge [at_mean_arrival scan_clk]
set timed_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {test_mode scan_en lane_rclk rst_lane_n}} {
    lappend timed_inputs $port
  }
}
set_input_delay {*}$scan_edge -max 2000 $timed_inputs
set_input_delay {*}$scan_edge -min 0 $timed_inputs
set_output_delay {*}$scan_edge -max 2000 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]
