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

# Clock crossings
# The crossings between the lane and core registers keep their func treatment, with no hold check at the
# D pins. Every scan flop takes SI in shift, so these D pins capture nothing (the Liberty conditions their
# hold check on !SE, which OpenSTA does not read; make formal-scan-flop proves it from the Liberty
# function). The scan steps between the domains stay timed through their lockup latches.

# Registers and latches below a clock tree pin, through its buffers, inverters and clock gates
proc rxss_clock_tree_registers {root} {
  set registers {}
  set drivers [list $root]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    set loads [$driver connected_pin_iterator]
    while {[$loads has_next]} {
      set pin [$loads next]
      if {![$pin is_load] || ![$pin is_leaf]} {
        continue
      }
      set instance [$pin instance]
      set cell [[$instance cell] liberty_cell]
      if {[$cell is_buffer] || [$cell is_inverter] || [string match ICG* [$cell name]]} {
        lappend drivers {*}[get_pins -of_objects $instance -filter "direction == output"]
      } elseif {[get_property $pin is_clock] || ![string match *_ASAP7_75t_* [$cell name]]} {
        lappend registers $instance
      } else {
        error "rxss_chain_shift: the tree from [get_full_name $root] reaches [get_full_name $pin], neither a buffer nor a clock pin"
      }
    }
    $loads finish
  }
  if {[llength $registers] == 0} {
    error "rxss_chain_shift: no register below [get_full_name $root]"
  }
  return $registers
}

set lane_registers [rxss_clock_tree_registers [get_pins u_lane_clock_mux/u_mux/Y]]
set core_registers [rxss_clock_tree_registers [sta::find_pin core_clk]]

# No hold at core D pins from lane registers, as in func, since no scan flop takes D in shift
set_false_path -hold -from $lane_registers -to [get_pins -of_objects $core_registers -filter "lib_pin_name == D"]

# No hold at lane D pins from core registers, as in func, since no scan flop takes D in shift
set_false_path -hold -from $core_registers -to [get_pins -of_objects $lane_registers -filter "lib_pin_name == D"]
