# Top clock balance and repair

source $::env(RXSS_FLOW)/rxss_top/clock_edit.tcl

set block [ord::get_db_block]

# Keep the register tree's nets from running round the banks
set banks $::rxss_bank_clocks
set moved [clock_edit::clear_bank_crossings [[$::rxss_register_head findITerm Y] getNet] $banks]
puts "cts_repair: $moved tree buffers moved to the side of their loads at a bank"
if {$moved > 0} {
  detailed_placement
}

# Collect the register tree and its leaf nets
set leaf_registers [clock_edit::tree_below [[$::rxss_register_head findITerm Y] getNet]]
set registers [concat {*}[dict values $leaf_registers]]
puts "cts_repair: [llength $registers] registers on [dict size $leaf_registers] leaf nets"

# Hang each bank clock pin on the leaf net whose driver is nearest
foreach bank $::rxss_bank_clocks {
  set pin [$bank findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [dict keys $leaf_registers] {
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
proc read_flow_constraints {} {
  uplevel #0 [list source $::env(RXSS_SDC_FUNC)]
  set_propagated_clock [all_clocks]

  # Leave setup from scan_en out of the flow's repair. Both sign-off modes hold scan_en constant,
  # and the flow leaves it free only so that shift paths get hold repair.
  set_false_path -setup -from [get_ports scan_en]
}
read_flow_constraints
estimate_parasitics -placement

# Balance without derates, as the two-level check times the tree
unset_timing_derate

# Place the partitions' registers at their Liberty latency behind the pin
lassign [clock_edit::liberty_tree_latency $::env(RXSS_CHAIN_SLOW_LIB) core_clk] early late
if {$late - $early > 250.0} {
  error [format "cts_repair: the partition view has no built tree (clock tree path %.0f to %.0f ps)" $early $late]
}
set partition_latency [expr {($early + $late) / 2.0}]
puts [format "cts_repair: partition clock tree path %.1f to %.1f ps, balanced at %.1f ps" $early $late $partition_latency]
set partitions [lmap tap $::rxss_partition_taps {
  [lindex [clock_edit::loads [[$tap findITerm Y] getNet]] 0] getInst
}]

# Top groups for the table: the registers, then every bank
proc top_groups {registers} {
  set groups [list registers $registers]
  foreach bank $::rxss_bank_clocks {
    lappend groups bank_[lindex [split [$bank getName] /] 0] [list [$bank findITerm clk]]
  }
  return $groups
}
clock_edit::arrival_table "before balancing, SS, placement parasitics, no derate" \
  $partitions [list $early $late] [top_groups $registers]

# Measured delay of pad buffers, from input to output
proc pad_delay {pads} {
  set sum 0.0
  foreach pad $pads {
    set sum [expr {$sum + [clock_edit::pin_arrival [$pad getName]/Y] - [clock_edit::pin_arrival [$pad getName]/A]}]
  }
  return [expr {$sum / [llength $pads]}]
}

# Pad every early group toward the latest partition or the registers' mean, a few passes until none
# is half a pad early: each partition pin, the register head, each leaf of the register tree and each bank.
# The target stays where the first pass puts it, so that an overshoot is not chased.
# A leaf later than the target keeps its arrival, because only delay can be added.
set pad_cell BUFx4_ASAP7_75t_L
set partition_pad_cell BUFx16f_ASAP7_75t_L
set pad_steps {partition 19.0 head 25.0 leaf 25.0 bank 35.0}
set leaf_window 20.0
set pad_count 0
set target ""
foreach pass {1 2 3 4 5 6} {
  set arrivals [clock_edit::register_arrivals core_clk]
  set partition_arrivals {}
  foreach inst $partitions {
    dict set partition_arrivals $inst [expr {[clock_edit::pin_arrival [$inst getName]/core_clk] + $partition_latency}]
  }
  lassign [clock_edit::arrival_range $registers $arrivals] register_first register_mean register_last
  if {$target eq ""} {
    set target [tcl::mathfunc::max $register_mean {*}[dict values $partition_arrivals]]
  }
  puts [format "cts_repair: pass %d, target %.1f ps, partitions %.1f to %.1f ps, registers %.1f to %.1f ps (mean %.1f)" \
    $pass $target [tcl::mathfunc::min {*}[dict values $partition_arrivals]] \
    [tcl::mathfunc::max {*}[dict values $partition_arrivals]] $register_first $register_last $register_mean]
  if {$target - [tcl::mathfunc::min {*}[dict values $partition_arrivals]] > 200.0} {
    error "cts_repair: partitions differ by more than 200 ps, which padding would not close within the insertion budget"
  }
  set added {}

  # Pad partition pins
  dict for {inst arrival} $partition_arrivals {
    set pin [$inst findITerm core_clk]
    set buffers [expr {int(round(($target - $arrival) / [dict get $pad_steps partition]))}]
    for {set index 0} {$index < $buffers} {incr index} {
      dict lappend added partition [clock_edit::pad_ahead [$pin getNet] [list $pin] $partition_pad_cell core_clk_pad_[incr pad_count]]
    }
    if {$buffers > 0} {
      puts [format "cts_repair:   %-24s %6.1f ps, %d pads" [$inst getName] $arrival $buffers]
    }
  }

  # Pad the register head toward the target mean
  set buffers [expr {int(round(($target - $register_mean) / [dict get $pad_steps head]))}]
  for {set index 0} {$index < $buffers} {incr index} {
    set input [$::rxss_register_head findITerm A]
    dict lappend added head [clock_edit::pad_ahead [$input getNet] [list $input] $pad_cell core_clk_pad_[incr pad_count]]
  }
  if {$buffers > 0} {
    puts [format "cts_repair:   register head, mean %.1f ps, %d pads" $register_mean $buffers]
  }

  # Pad the leaves that stay well ahead of the target once the head is padded, ahead of their leaf buffers.
  # The head's pads move every leaf, so the leaves wait for a pass without them.
  if {![dict exists $added head]} {
    set leaf_steps [dict get $pad_steps leaf]
    set padded_leaves 0
    dict for {net iterms} $leaf_registers {
      set mean [lindex [clock_edit::arrival_range $iterms $arrivals] 1]
      if {$target - $mean < $leaf_window} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      set input [$driver findITerm A]
      set buffers [expr {max(1, int(round(($target - $mean) / $leaf_steps)))}]
      for {set index 0} {$index < $buffers} {incr index} {
        dict lappend added leaf [clock_edit::pad_ahead [$input getNet] [list $input] $pad_cell core_clk_pad_[incr pad_count]]
      }
      incr padded_leaves
    }
    if {$padded_leaves > 0} {
      puts "cts_repair:   [llength [dict get $added leaf]] pads ahead of $padded_leaves leaves"
    }
  }

  # Pad the banks, which ride on register leaves, once the leaves are settled
  if {![dict exists $added head] && ![dict exists $added leaf]} {
    foreach bank $::rxss_bank_clocks {
      set pin [$bank findITerm clk]
      set arrival [lindex [clock_edit::arrival_range [list $pin] $arrivals] 2]
      if {$target - $arrival < $leaf_window} {
        continue
      }
      set buffers [expr {max(1, int(round(($target - $arrival) / [dict get $pad_steps bank])))}]
      for {set index 0} {$index < $buffers} {incr index} {
        dict lappend added bank [clock_edit::pad_ahead [$pin getNet] [list $pin] $pad_cell core_clk_pad_[incr pad_count]]
      }
      puts [format "cts_repair:   %-24s %6.1f ps, %d pads" [$bank getName] $arrival $buffers]
    }
  }

  if {[dict size $added] == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement

  # Measure the pads just added
  dict for {kind pads} $added {
    dict set pad_steps $kind [pad_delay $pads]
    puts [format "cts_repair:   %s pads %.1f ps each" $kind [dict get $pad_steps $kind]]
  }
}
puts "cts_repair: $pad_count pad buffers in all"

# Time scan_clk as the shift mode does: both clock muxes select it and the functional clocks are constant.
# The spine stays on the func estimate, in which it is a signal net, because the router treats it as one.
# Returns the mean arrival at the core registers, then the cfg registers' first, mean and last, at SS and at FF.
lassign [clock_edit::liberty_tree_latency [string map {_slow.lib _fast.lib} $::env(RXSS_CHAIN_SLOW_LIB)] core_clk] \
  fast_early fast_late
set fast_partition_latency [expr {($fast_early + $fast_late) / 2.0}]
proc shift_probe {state} {
  if {$state eq "on"} {
    unset_case_analysis [get_ports scan_clk]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports {core_clk cfg_clk}]
    create_clock -name scan_probe -period 5000 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_probe]
  } else {
    delete_clock [get_clocks scan_probe]
    unset_case_analysis [get_ports {core_clk cfg_clk}]
    unset_case_analysis [get_ports test_mode]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_clk]
  }
}

proc shift_arrivals {registers partitions latencies cfg_registers} {
  shift_probe on
  set result {}
  foreach property {arrival_max_rise arrival_min_rise} latency $latencies {
    set arrivals [clock_edit::register_arrivals scan_probe $property]
    set values [list [lindex [clock_edit::arrival_range $registers $arrivals] 1]]
    foreach inst $partitions {
      lappend values [expr {[clock_edit::pin_arrival [$inst getName]/core_clk $property] + $latency}]
    }
    lappend result [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [clock_edit::arrival_range $cfg_registers $arrivals]
  }
  shift_probe off
  return $result
}

proc print_shift {label arrivals} {
  lassign $arrivals slow_core slow_cfg fast_core fast_cfg
  foreach corner {SS FF} core [list $slow_core $fast_core] cfg [list $slow_cfg $fast_cfg] {
    puts [format "cts_repair: %s, scan_clk at %s, core registers %.1f ps (mean), cfg registers %.1f to %.1f ps" \
      $label $corner $core [lindex $cfg 0] [lindex $cfg 2]]
  }
}

# Delay the cfg tree behind its clock mux until its registers see scan_clk with the core registers in shift.
# The delay also lands on cfg_clk in func, where the 10 ns period leaves room for it.
# The chain is of cells and the spine mostly wire, so the chain gains more from SS to FF than the core side.
# The shortfall counts FF twice, because data paths are shortest there and hold is tightest.
set cfg_net [[[$block findInst u_cfg_clock_mux/u_mux] findITerm Y] getNet]
set cfg_registers [concat {*}[dict values [clock_edit::tree_below $cfg_net]]]
set delay_cell BUFx2_ASAP7_75t_L
set delay_step 15.0
set delay_count 0
foreach pass {1 2 3 4 5} {
  set shift [shift_arrivals $registers $partitions [list $partition_latency $fast_partition_latency] $cfg_registers]
  lassign $shift slow_core slow_cfg fast_core fast_cfg
  set shortfall [expr {($slow_core - [lindex $slow_cfg 1] + 2.0 * ($fast_core - [lindex $fast_cfg 1])) / 3.0}]
  print_shift "shift pass $pass, $delay_count delay buffers" $shift
  if {$pass > 1 && $delay_added > 0} {
    set delay_step [expr {max(5.0, ($previous_shortfall - $shortfall) / $delay_added)}]
  }
  set delay_added [expr {int(round($shortfall / $delay_step))}]
  if {$delay_added <= 0} {
    break
  }

  # Add only part of the estimate in the first pass, because the step is not measured yet
  if {$pass == 1} {
    set delay_added [expr {max(1, int($delay_added * 0.8))}]
  }
  set loads [clock_edit::loads $cfg_net]
  for {set index 0} {$index < $delay_added} {incr index} {
    clock_edit::pad_ahead $cfg_net $loads $delay_cell cfg_clk_delay_[incr delay_count]
    set loads [clock_edit::loads $cfg_net]
  }
  set previous_shortfall $shortfall
  detailed_placement
  estimate_parasitics -placement
}
puts "cts_repair: $delay_count delay buffers ahead of the cfg tree"

clock_edit::arrival_table "after balancing, SS, placement parasitics, no derate" \
  $partitions [list $early $late] [top_groups $registers]

# Reorder the top's scan chains by clock leaf, now that the leaves exist
source $::env(RXSS_FLOW)/port_buffers.tcl
source $::env(RXSS_FLOW)/scan.tcl
scan_restitch 4 8

# Estimate again, since the removed repeaters leave the parasitics stale
estimate_parasitics -placement

# Repair setup and hold at both corners
read_flow_constraints
repair_timing_helper

# Repair hold in shift as well, where the func constraints leave out the paths between the cfg and core trees.
# With 5% derates the two trees share too little of their path for the balance alone to hold these at FF.
shift_probe on
repair_timing_helper -hold
shift_probe off
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Report the tree after repair, then restore the constraints that the flow writes out
unset_timing_derate
clock_edit::arrival_table "after repair, SS, placement parasitics, no derate" \
  $partitions [list $early $late] [top_groups $registers]
print_shift "shift after repair" [shift_arrivals $registers $partitions \
  [list $partition_latency $fast_partition_latency] $cfg_registers]
read_flow_constraints
