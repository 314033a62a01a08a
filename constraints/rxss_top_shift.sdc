# rxss_top scan shift mode

# Clocks
# Both clock muxes select scan_clk, so it is the only clock.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test controls
# Select scan_clk on every clock mux and force every clock gate on.
set_case_analysis 1 [get_ports test_mode]

# Shift, so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The functional clocks reach only the clock muxes, which select scan_clk in this mode.
set_case_analysis 0 [get_ports {core_clk cfg_clk lane_rclk[*]}]

# The tester holds every reset released while shifting.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n rst_lane_n[*]}]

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

# Ports
set scan_edge [at_mean_arrival scan_clk]
set timed_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(test_mode|scan_en|core_clk|cfg_clk|lane_rclk|rst_)} [get_name $port]]} {
    lappend timed_inputs $port
  }
}
set_input_delay {*}$scan_edge -max 2500 $timed_inputs
set_input_delay {*}$scan_edge -min 0 $timed_inputs
set_output_delay {*}$scan_edge -max 2500 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]

# Clock crossings
# The crossings between the cfg and core registers keep their func treatment, with no hold check at the D pins.
# In shift both sides run on scan_clk through trees of different make, a delay chain of cells against the spine
# and the core trunk, which meet at no single corner. Every scan flop takes SI here, so these D pins capture
# nothing (the Liberty conditions their hold check on !SE, which OpenSTA does not read), and hold buffers on
# them would cost the same paths' one-period bound in func. The scan steps between the domains stay timed.

# Registers, latches and macros below a clock tree pin, through its buffers, inverters and clock gates.
# A macro's clock pin counts even where its view does not mark it as one (the placed partition's abstract).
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
        error "rxss_top_shift: the tree from [get_full_name $root] reaches [get_full_name $pin], neither a buffer nor a clock pin"
      }
    }
    $loads finish
  }
  if {[llength $registers] == 0} {
    error "rxss_top_shift: no register below [get_full_name $root]"
  }
  return $registers
}

set cfg_registers [rxss_clock_tree_registers [get_pins u_cfg_clock_mux/u_mux/Y]]
set core_registers [rxss_clock_tree_registers [get_pins u_core_clock_mux/u_mux/Y]]

# No hold at core D pins from cfg registers, as in func, since no scan flop takes D in shift
set_false_path -hold -from $cfg_registers -to [get_pins -of_objects $core_registers -filter "lib_pin_name == D"]

# No hold at cfg D pins from core registers, as in func, since no scan flop takes D in shift
set_false_path -hold -from $core_registers -to [get_pins -of_objects $cfg_registers -filter "lib_pin_name == D"]
