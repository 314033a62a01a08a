# Gray pointer bus delays

set root [file normalize [file dirname [info script]]/..]
set level $::env(RXSS_LEVEL)
set max_delay_limit 800.0
set spread_limit 200.0
set report_file $root/build/$level/reports/gray_buses.txt
if {[info exists ::env(RXSS_REPORT)]} {
  set report_file $::env(RXSS_REPORT)
}
set misses 0
set lines {}

proc fail_run {message} {
  puts "gray_buses: FAIL, $message"
  exit 1
}

proc emit {line} {
  upvar #0 lines lines
  puts $line
  lappend lines $line
}

proc write_report {} {
  upvar #0 lines lines report_file report_file
  file mkdir [file dirname $report_file]
  set handle [open $report_file w]
  puts $handle [join $lines \n]
  close $handle
  puts "gray_buses: report in $report_file"
}

if {![info exists ::env(RXSS_ODB)] || ![file exists $::env(RXSS_ODB)]} {
  fail_run "no $level database, set RXSS_ODB"
}

# Top level: the buses are inside the partitions, so list the partition's own figures for each instance
if {$level eq "rxss_top"} {
  set chain_report $root/build/rxss_chain/reports/gray_buses.txt
  if {[info exists ::env(RXSS_CHAIN_REPORT)]} {
    set chain_report $::env(RXSS_CHAIN_REPORT)
  }
  if {![file exists $chain_report]} {
    fail_run "no partition report $chain_report, run the partition first"
  }
  read_db $::env(RXSS_ODB)
  set instances {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rxss_chain"} {
      lappend instances [$inst getName]
    }
  }
  if {[llength $instances] != 8} {
    fail_run "found [llength $instances] rxss_chain instances, expected 8"
  }

  set rows {}
  set handle [open $chain_report]
  set chain_lines [split [read $handle] \n]
  close $handle
  set source_line [lindex $chain_lines 0]
  foreach line $chain_lines {
    if {[regexp {^BUS\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> bus bits delay spread verdict]} {
      lappend rows [list $bus $bits $delay $spread $verdict]
    }
  }
  if {[llength $rows] != 2} {
    fail_run "$chain_report has [llength $rows] bus lines, expected 2"
  }

  emit "gray_buses: rxss_top, 16 buses, each figure from the partition's own layout ($chain_report)"
  emit "partition figures from [string map {"gray_buses: " ""} $source_line]"
  emit [format "%-12s %-12s %5s %10s %10s  %s" instance bus bits "delay ps" "spread ps" result]
  foreach inst [lsort $instances] {
    foreach row $rows {
      lassign $row bus bits delay spread verdict
      emit [format "%-12s %-12s %5s %10s %10s  %s" $inst $bus $bits $delay $spread $verdict]
      if {$verdict ne "PASS"} {
        incr misses
      }
    }
  }
  write_report
  if {$misses} {
    puts "gray_buses: FAIL, $misses of 16 buses over a limit"
    exit 1
  }
  puts "gray_buses: PASS, 16 buses"
  exit 0
}

# Read the slow corner
source $root/scripts/asap7_corner.tcl
read_asap7_corner SS

# Read the layout and its sign-off constraints.
# The Makefile exports the flow's switch for the constraints, so it is cleared to get the sign-off variant.
read_db $::env(RXSS_ODB)
unset -nocomplain ::env(RXSS_FLOW_SDC)
read_sdc $root/constraints/${level}_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(RXSS_SPEF)]} {
  read_spef $::env(RXSS_SPEF)
  set parasitics "extracted, [file tail $::env(RXSS_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
emit "gray_buses: $level, [file tail $::env(RXSS_ODB)], SS corner, parasitics $parasitics"

# Measure one bus: the worst path into each first synchronizer stage, from its source flop's clock pin
proc measure_bus {bus pattern source_clock} {
  upvar #0 misses misses max_delay_limit max_delay_limit spread_limit spread_limit
  set stages [get_cells -hierarchical $pattern]
  if {[llength $stages] != 4} {
    fail_run "$bus: [llength $stages] cells match $pattern, expected 4"
  }
  set delays {}
  foreach stage [lsort [lmap cell $stages {get_full_name $cell}]] {
    set pin [get_pins $stage/D]
    sta::redirect_string_begin
    report_checks -to $pin -path_delay max -format full -digits 2
    set text [sta::redirect_string_end]
    if {![regexp {Startpoint: (\S+)\s+\(rising edge-triggered flip-flop clocked by (\S+)\)} $text -> source clock]} {
      fail_run "$bus: no path from a flop into $stage/D"
    }
    if {![regexp -line {^\s+\S+\s+(\S+) [\^v] \S+/CLK \(} $text -> clock_time]} {
      fail_run "$bus: source clock pin not found in the path to $stage/D"
    }
    if {![regexp -line {^\s+(\S+)\s+data arrival time} $text -> arrival]} {
      fail_run "$bus: no data arrival time in the path to $stage/D"
    }
    set bound "-"
    regexp -line {^\s*(\S+)\s+\S+\s+max_delay$} $text -> bound
    set delay [expr {$arrival - $clock_time}]
    lappend delays $delay
    set clock_ok [expr {$clock eq $source_clock}]
    emit [format "BIT %-10s %-60s %-9s %8.1f ps  bound %s" $bus $source $clock $delay $bound]
    if {!$clock_ok} {
      emit "gray_buses: $bus source $source is clocked by $clock, expected $source_clock"
      incr misses
    }
  }
  set worst [tcl::mathfunc::max {*}$delays]
  set spread [expr {$worst - [tcl::mathfunc::min {*}$delays]}]
  set verdict [expr {$worst <= $max_delay_limit && $spread <= $spread_limit ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} {
    incr misses
  }
  return [format "BUS %-10s %d %.1f %.1f %s" $bus [llength $delays] $worst $spread $verdict]
}

# Both buses of the partition
set write_bus [measure_bus write_gray *u_write_gray_sync/stage1 lane_rclk]
set read_bus [measure_bus read_gray *u_read_gray_sync/stage1 core_clk]

emit [format "%-14s %5s %10s %10s  %s" bus bits "delay ps" "spread ps" result]
foreach row [list $write_bus $read_bus] {
  lassign $row tag bus bits delay spread verdict
  emit [format "%-14s %5s %10s %10s  %s" $bus $bits $delay $spread $verdict]
}
emit "limits: delay $max_delay_limit ps, spread $spread_limit ps"
emit $write_bus
emit $read_bus
write_report

if {$misses} {
  puts "gray_buses: FAIL, $misses misses"
  exit 1
}
puts "gray_buses: PASS, 2 buses"
