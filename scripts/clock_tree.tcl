# Clock insertion and skew

set root [file normalize [file dirname [info script]]/..]
set level $::env(RXSS_LEVEL)
set misses 0

# insertion and skew limits in ps
if {$level eq "rxss_chain"} {
  set limits {core_clk {250 100} lane_rclk {350 80}}
} else {
  set limits {core_clk {600 100}}
}

# A register clock pin on a net wider than this means the tree was not built
set max_leaf_fanout 64

proc fail_run {message} {
  puts "clock_tree: FAIL, $message"
  exit 1
}

# Read the slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# Clear the flow's switch for the constraints, which the Makefile exports, to read the sign-off variant
unset -nocomplain ::env(RXSS_FLOW_SDC)

if {$level eq "rxss_chain"} {
  # Partition layout
  if {![info exists ::env(RXSS_ODB)] || ![file exists $::env(RXSS_ODB)]} {
    fail_run "no partition database, set RXSS_ODB"
  }
  read_db $::env(RXSS_ODB)
  read_sdc $root/constraints/rxss_chain_func.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[info exists ::env(RXSS_SPEF)]} {
    read_spef $::env(RXSS_SPEF)
    set parasitics "extracted, [file tail $::env(RXSS_SPEF)]"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  puts "clock_tree: rxss_chain, [file tail $::env(RXSS_ODB)], SS corner, parasitics $parasitics"
} else {
  # Flat top: both netlists, the top's parasitics and each partition's under its instance
  foreach name {RXSS_TOP_NETLIST RXSS_TOP_SPEF RXSS_CHAIN_NETLIST RXSS_CHAIN_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      fail_run "flat run needs $name"
    }
  }
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
  read_verilog $::env(RXSS_CHAIN_NETLIST)
  read_verilog $::env(RXSS_TOP_NETLIST)
  link_design rxss_top
  read_sdc $root/constraints/rxss_top_func.sdc
  read_spef $::env(RXSS_TOP_SPEF)
  set partitions [get_cells u_chain_*]
  if {[llength $partitions] != 8} {
    fail_run "found [llength $partitions] partition instances, expected 8"
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(RXSS_CHAIN_SPEF)
  }
  puts "clock_tree: rxss_top flat, SS corner, extracted parasitics at both levels"
}

# Latency without on-chip variation, so that skew is the tree's own
unset_timing_derate
set_propagated_clock [all_clocks]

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
  foreach pin $clock_pins {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {$fanout > $widest} {
      set widest $fanout
      set widest_net [get_full_name $net]
    }
  }
  puts [format "clock_tree: %s, %d register clock pins, widest leaf net %s with %d sinks" \
    $clock [llength $clock_pins] $widest_net $widest]
  if {$widest > $max_leaf_fanout} {
    puts [format "FAIL  %-10s no clock tree built: net %s drives %d pins, more than %d" \
      $clock $widest_net $widest $max_leaf_fanout]
    incr misses
    continue
  }

  # Read the latency of the rising edge at the register clock pins
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 1
  set text [sta::redirect_string_end]
  if {![regexp {rise -> rise\s+min\s+max\s+(\S+)\s+(\S+) source latency.*?\n\s*(\S+)\s+(\S+) latency\n\s+(\S+) skew} $text -> \
        source_min source_max latency_min latency_max skew]} {
    puts $text
    fail_run "report_clock_latency for $clock not understood"
  }
  set verdict [expr {$latency_max <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} {
    incr misses
  }
  puts [format "%-4s  %-10s insertion %6.1f to %6.1f ps, limit %d   skew %6.1f ps, limit %d" \
    $verdict $clock $latency_min $latency_max $insertion_limit $skew $skew_limit]
}

if {$misses} {
  puts "clock_tree: FAIL, $misses clocks over a limit or without a tree"
  exit 1
}
puts "clock_tree: PASS"
