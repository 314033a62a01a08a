# Timing of the changed registers

set check eco_timing

proc fail_run {message} {
  puts "eco_timing: FAIL, $message"
  exit 1
}

# Read the changed registers
if {![info exists ::env(RXSS_ECO_REGISTERS)] || ![file exists $::env(RXSS_ECO_REGISTERS)]} {
  fail_run "set RXSS_ECO_REGISTERS to the cone's register list"
}
set stream [open $::env(RXSS_ECO_REGISTERS)]
set names [lmap line [split [string trim [read $stream]] \n] {string map {\\ ""} $line}]
close $stream

source [file dirname [info script]]/../scripts/flat_design.tcl

# Find their next-state pins
set endpoints {}
foreach name $names {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    fail_run "register $name not in the final netlist"
  }
  lappend endpoints {*}[get_pins -of_objects $cell -filter "direction == input && lib_pin_name != CLK && lib_pin_name != SE && lib_pin_name != SI"]
}
puts "eco_timing: [llength $names] changed registers, [llength $endpoints] next-state pins"

# Report the worst path into them and the worst over the design
foreach delay {max min} check_name {setup hold} {
  set paths [find_timing_paths -to $endpoints -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail_run "no $check_name path into the changed registers"
  }
  set worst [lindex $paths 0]
  puts [format "eco_timing: changed registers, %s %s %s, worst slack %.1f ps at %s" $mode $corner $check_name \
    [sta::time_sta_ui [$worst slack]] [get_full_name [[$worst path] pin]]]
  set design_worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts [format "eco_timing: whole design, %s %s %s, worst slack %.1f ps at %s" $mode $corner $check_name \
    [sta::time_sta_ui [$design_worst slack]] [get_full_name [[$design_worst path] pin]]]
}
report_checks -to $endpoints -path_delay max -group_path_count 1 -format full_clock -digits 1
