# Flat timing of both levels

set check flat_timing
set misses 0

proc fail_run {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

source [file dirname [info script]]/flat_design.tcl

# Find the ends of one group and check, worst first
proc group_ends {group delay args} {
  return [find_timing_paths -path_group [list $group] -path_delay $delay -endpoint_path_count 1 -sort_by_slack {*}$args]
}

proc in_ps {time} {
  return [sta::time_sta_ui $time]
}

# Count the endpoints that no clock times
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unconstrained 0
if {[string trim $setup_text] ne "" && ![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_text -> unconstrained]} {
  fail_run "unparsed check_setup output: [string trim $setup_text]"
}
puts "$check: $unconstrained unconstrained endpoints"
if {$unconstrained > 0} {
  incr misses
}

# Slack by path group
puts "$check: timing every path group"
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set rows {}
set worst {max none min none}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set row [list $group]
  foreach delay {max min} {
    set ends [group_ends $group $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      # A clock with no setup or no hold path means that part of the design went untimed.
      if {$group in $clock_names} {
        puts "$check: no [dict get {max setup min hold} $delay] path in group $group"
        incr misses
      }
      lappend row - - -
      continue
    }
    set group_worst [in_ps [[lindex $ends 0] slack]]
    set total 0.0
    set failing_count 0
    foreach end [group_ends $group $delay -group_path_count 1000000 -slack_max 0] {
      set slack [in_ps [$end slack]]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing_count
      }
    }
    lappend row [format %.1f $group_worst] [format %.1f $total] $failing_count
    if {[dict get $worst $delay] eq "none" || $group_worst < [dict get $worst $delay]} {
      dict set worst $delay [format %.1f $group_worst]
    }
    if {$group_worst < 0} {
      incr misses
    }
  }
  lappend rows $row
}
if {[llength $rows] == 0} {
  fail_run "no path group found"
}

puts [format "%-14s %10s %11s %8s %10s %11s %8s" group "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach row $rows {
  puts [format "%-14s %10s %11s %8s %10s %11s %8s" {*}$row]
}
puts "slacks in ps, paths through the banks rest on their typical view"

# Electrical limits
# Neither level's sign-off sees the edge at a partition input pin. The view gives the pin no slew limit,
# and the partition's own run drives the pin from the driving cell of its constraints. Here the edge is
# read at the first cell inside.
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts "$check: $slews pins over their slew limit, $caps pins over their capacitance limit"
if {$slews + $caps > 0} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violators [split [string trim [sta::redirect_string_end]] \n]
  puts [join [lrange $violators 0 29] \n]
  if {[llength $violators] > 30} {
    puts "... [expr {[llength $violators] - 30}] more lines"
  }
  incr misses
}

# Worst paths across a partition boundary
puts "$check: paths across the partition boundaries"
set boundary [get_pins [lmap partition $partitions {string cat $partition /*}]]
set boundary_count 8
foreach delay {max min} {
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count $boundary_count \
    -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 [expr {$boundary_count - 1}]]
  if {[llength $ends] == 0} {
    puts "$check: no [dict get {max setup min hold} $delay] path crosses a partition boundary"
    incr misses
    continue
  }
  puts [format "%-6s %9s  %-13s %-12s %s" check "slack ps" role clock "startpoint -> endpoint"]
  foreach end $ends {
    set path [$end path]
    set clock [$end target_clk]
    set clock_name [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
    puts [format "%-6s %9.1f  %-13s %-12s %s -> %s" [dict get {max setup min hold} $delay] [in_ps [$end slack]] \
      [$end check_role] $clock_name [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
  }

  # Print the worst in full
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 1
  sta::report_path_ends [lrange $ends 0 0]
}

# Verdict
set summary [format "setup WNS %s ps, hold WNS %s ps" [dict get $worst max] [dict get $worst min]]
if {!$with_parasitics} {
  puts "flat_timing: FAIL, parasitics missing (RXSS_NO_SPEF=1), $corner $mode without wires: $summary"
  exit 1
}
if {$misses} {
  puts "flat_timing: FAIL, $corner $mode, $misses groups or sections failed: $summary"
  exit 1
}
puts "flat_timing: PASS, $corner $mode: $summary"
