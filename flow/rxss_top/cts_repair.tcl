# Top clock balance and repair

source $::env(RXSS_FLOW)/rxss_top/clock_edit.tcl

set block [ord::get_db_block]

# Collect the register tree and its leaf nets
lassign [clock_edit::tree_below [[$::rxss_register_head findITerm Y] getNet]] registers leaf_nets
puts "cts_repair: [llength $registers] registers on [llength $leaf_nets] leaf nets"

# Hang each bank clock pin on the leaf net whose driver is nearest
foreach bank $::rxss_bank_clocks {
  set pin [$bank findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  $pin connect $best
  puts [format "cts_repair: [$bank getName] clock on %s, driver %.1f um away" [$best getName] [expr {$best_distance / 1000.0}]]
}

# Read the constraints again now that port budgets can follow the built tree
set ::clock_tree_built 1
set ::rxss_scan_swapped 1
source $::env(RXSS_SDC_FUNC)
set_propagated_clock [all_clocks]

# Leave setup from scan_en out of the flow's repair. Both sign-off modes hold scan_en constant,
# and the flow leaves it free only so that shift paths get hold repair.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Aim the partitions' registers, at their Liberty latency behind the pin, and the top's registers at one arrival
lassign [clock_edit::liberty_tree_latency $::env(RXSS_CHAIN_SLOW_LIB) core_clk] early late
if {$late - $early > 250.0} {
  error [format "cts_repair: the partition view has no built tree (clock tree path %.0f to %.0f ps)" $early $late]
}
set partition_latency [expr {($early + $late) / 2.0}]
puts [format "cts_repair: partition clock tree path %.1f to %.1f ps, balanced at %.1f ps" $early $late $partition_latency]

# Pad the early groups with buffers ahead of them, a few passes until none is a pad's delay early
set pad_cell BUFx4_ASAP7_75t_L
set partition_pad_cell BUFx16f_ASAP7_75t_L
set pad_step 25.0
set pad_count 0
foreach pass {1 2 3 4 5} {
  set groups {}
  set arrivals [clock_edit::register_arrivals core_clk]
  dict set groups registers [clock_edit::mean_arrival $registers $arrivals]
  foreach quarter {0 1 2 3} {
    set pin_sum 0.0
    foreach name [lindex $::rxss_partition_pairs $quarter] {
      set pin_sum [expr {$pin_sum + [clock_edit::pin_arrival $name/core_clk]}]
    }
    dict set groups partitions_$quarter [expr {$pin_sum / 2 + $partition_latency}]
  }
  set target [tcl::mathfunc::max {*}[dict values $groups]]
  set earliest [tcl::mathfunc::min {*}[dict values $groups]]
  puts [format "cts_repair: pass %d, register arrivals %.1f to %.1f ps" $pass $earliest $target]
  dict for {group arrival} $groups {
    puts [format "cts_repair:   %-14s %.1f ps" $group $arrival]
  }
  if {$target - $earliest < $pad_step / 2} {
    break
  }
  if {$target - $earliest > 200.0} {
    error "cts_repair: branches differ by more than 200 ps, which padding would not close within the insertion budget"
  }
  dict for {group arrival} $groups {
    set buffers [expr {int(round(($target - $arrival) / $pad_step))}]
    if {$buffers == 0} {
      continue
    }
    lassign [split $group _] kind quarter
    for {set index 0} {$index < $buffers} {incr index} {
      incr pad_count
      if {$kind eq "registers"} {
        set input [$::rxss_register_head findITerm A]
        clock_edit::pad_ahead [$input getNet] [list $input] $pad_cell core_clk_pad_$pad_count
      } else {
        set pins [lmap name [lindex $::rxss_partition_pairs $quarter] {[$block findInst $name] findITerm core_clk}]
        clock_edit::pad_ahead [[lindex $pins 0] getNet] $pins $partition_pad_cell core_clk_pad_$pad_count
      }
    }
    puts "cts_repair: $buffers pad buffers ahead of $group"
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts_repair: $pad_count pad buffers in all"

# Buffer test_mode: a port buffer, then one buffer for each group of loads.
# The flow neither buffers a port under case analysis nor repairs its net, so test_mode would
# reach the clock muxes and the sixteen partition pins across the die over one wire.
set test_mode_port [$block findBTerm test_mode]
lassign [$test_mode_port getFirstPinLocation] found port_x port_y
set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets test_mode] \
  -location [list [expr {$port_x / 1000.0}] [expr {$port_y / 1000.0}]] -buffer_name test_mode_buffer -net_name test_mode_net]
set test_mode_net [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
set groups {}
foreach pin [get_pins -of_objects $test_mode_net -filter "direction == input"] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
  set column [expr {int($pin_x / 125000)}]
  set row [expr {$pin_y > [[$block getDieArea] yCenter] ? "north" : "south"}]
  dict lappend groups ${row}_$column $pin
}
dict for {group pins} $groups {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / 1000.0}]
    set y [expr {$y + $pin_y / 1000.0}]
  }
  set count [llength $pins]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $test_mode_net -load_pins $pins \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name test_mode_buffer_$group -net_name test_mode_net_$group
  puts "cts_repair: test_mode buffer for $count pins in $group"
}
if {[dict size $groups] < 4} {
  error "cts_repair: test_mode loads fell into [dict size $groups] groups"
}
detailed_placement
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
