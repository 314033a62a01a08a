# Clock insertion and skew

set root [file normalize [file dirname [info script]]/..]
set level $::env(RXSS_LEVEL)
set check clock_tree
set misses 0

# A register clock pin on a net wider than this means the tree was not built
set max_leaf_fanout 64

# The lane trees aim at 150 ps at SS, below the 350 ps limit, because the lane inputs are timed from the pin edge
set lane_target 150

proc fail_run {message} {
  puts "clock_tree: FAIL, $message"
  exit 1
}

if {$level eq "rxss_chain"} {
  # insertion and skew limits in ps, the partition's share of the core tree
  set limits {core_clk {250 100} lane_rclk {350 80}}

  # Read the slow corner
  source $root/scripts/asap7_corner.tcl
  read_asap7_corner SS

  # Clear the flow's switch for the constraints, which the Makefile exports, to read the sign-off variant
  unset -nocomplain ::env(RXSS_FLOW_SDC)

  # Partition layout
  if {![info exists ::env(RXSS_ODB)] || ![file exists $::env(RXSS_ODB)]} {
    fail_run "no partition database, set RXSS_ODB"
  }
  read_db $::env(RXSS_ODB)
  read_sdc $root/constraints/rxss_chain_func.sdc

  # Read the sign-off run's extracted parasitics, as the check over both levels does
  if {![info exists ::env(RXSS_SPEF)] || ![file exists $::env(RXSS_SPEF)]} {
    fail_run "no sign-off parasitics of the partition, set RXSS_SPEF"
  }
  if {[catch {read_spef $::env(RXSS_SPEF)} result]} {
    fail_run "read_spef $::env(RXSS_SPEF): $result"
  }
  puts "clock_tree: rxss_chain, [file tail $::env(RXSS_ODB)], SS corner, parasitics $::env(RXSS_SPEF)"
} else {
  # Flat top over both levels: the core tree from the top's port to every register, each lane tree to its partition
  set limits {core_clk {600 100}}
  for {set index 0} {$index < 8} {incr index} {
    dict set limits lane_rclk_$index {350 80}
  }
  set ::env(RXSS_CORNER) slow
  set ::env(RXSS_MODE) func
  source $root/scripts/flat_design.tcl
}

# Latency without on-chip variation, so that skew is the tree's own
unset_timing_derate
set_propagated_clock [all_clocks]

# Name the part of the design that a clock pin is in: the partition instance, the banks or the level itself
proc pin_group {pin} {
  if {[[[$pin instance] cell] name] eq "fakeram_256x64"} {
    return banks
  }
  if {[regexp {^(u_chain_\d+)/} [get_full_name $pin] -> partition]} {
    return $partition
  }
  return $::level
}

proc print_row {verdict name pins early late note} {
  puts [format "%-4s  %-12s %6d pins  %6.1f to %6.1f ps  skew %6.1f ps  %s" \
    $verdict $name $pins $early $late [expr {$late - $early}] $note]
}

dict for {clock limit} $limits {
  lassign $limit insertion_limit skew_limit
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail_run "no clock $clock in the constraints"
  }

  # Check that a tree drives the registers
  set clock_pins [all_registers -clock $clock -clock_pins]
  if {[llength $clock_pins] == 0} {
    fail_run "$clock reaches no register"
  }
  set widest 0
  set widest_net ""
  set seen {}
  foreach pin $clock_pins {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {$fanout > $widest} {
      set widest $fanout
      set widest_net [get_full_name $net]
    }
  }
  puts [format "clock_tree: %s, %d register clock pins, widest leaf net %s with %d sinks" \
    $clock [llength $clock_pins] $widest_net $widest]
  if {$widest > $max_leaf_fanout} {
    puts [format "FAIL  %-12s no clock tree built: net %s drives %d pins, more than %d" \
      $clock $widest_net $widest $max_leaf_fanout]
    incr misses
    continue
  }

  # Read the rising-edge latency pin by pin, because report_clock_latency gives no figure for each partition
  set groups {}
  set registers {}
  foreach pin $clock_pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $early < -1e6 || $late < -1e6} {
      fail_run "no rising $clock edge reaches [get_full_name $pin]"
    }
    set entry [list [get_full_name $pin] $early $late]
    set group [pin_group $pin]
    dict lappend groups $group $entry
    if {$group ne "banks"} {
      lappend registers $entry
    }
  }

  # Report each part, the banks apart because only their insertion is held to the limit
  foreach group [lsort -dictionary [dict keys $groups]] {
    set entries [dict get $groups $group]
    set early [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
    set late [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
    set note ""
    set verdict "    "
    if {$late > $insertion_limit || ($group ne "banks" && $late - $early > $skew_limit)} {
      set verdict FAIL
    }
    if {$group eq "banks"} {
      set note "SRAM clock pins, not in the skew"
      if {$late > $insertion_limit} {
        incr misses
      }
    } elseif {[regexp {^lane_rclk_(\d+)$} $clock -> index] && $group ne "u_chain_$index"} {
      set note "lane clock outside its own partition"
      set verdict FAIL
      incr misses
    }
    print_row $verdict $group [llength $entries] $early $late $note
  }

  # Judge the registers of both levels together
  if {[llength $registers] == 0} {
    fail_run "$clock reaches only the banks"
  }
  set latency_min [tcl::mathfunc::min {*}[lmap entry $registers {lindex $entry 1}]]
  set latency_max [tcl::mathfunc::max {*}[lmap entry $registers {lindex $entry 2}]]
  set skew [expr {$latency_max - $latency_min}]
  set verdict [expr {$latency_max <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} {
    incr misses
  }
  puts [format "%-4s  %-12s insertion %6.1f to %6.1f ps, limit %d   skew %6.1f ps, limit %d" \
    $verdict $clock $latency_min $latency_max $insertion_limit $skew $skew_limit]
  set listed 3
  if {[string match lane_rclk* $clock]} {
    set listed 1
    set margin [expr {$lane_target - $latency_max}]
    puts [format "note  %-12s insertion %.1f ps against the %d ps target at SS, %s by %.1f ps" \
      $clock $latency_max $lane_target [expr {$margin >= 0 ? "met" : "over"}] [expr {abs($margin)}]]
  }

  # List the latest and earliest pins
  foreach entry [lrange [lsort -real -decreasing -index 2 $registers] 0 $listed-1] {
    puts [format "      latest   %6.1f ps  %s" [lindex $entry 2] [lindex $entry 0]]
  }
  foreach entry [lrange [lsort -real -increasing -index 1 $registers] 0 $listed-1] {
    puts [format "      earliest %6.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
}

if {$level ne "rxss_chain" && !$with_parasitics} {
  puts "clock_tree: FAIL, parasitics missing (RXSS_NO_SPEF=1), latencies without wires"
  exit 1
}
if {$misses} {
  puts "clock_tree: FAIL, $misses clocks or parts over a limit or without a tree"
  exit 1
}
puts "clock_tree: PASS"
