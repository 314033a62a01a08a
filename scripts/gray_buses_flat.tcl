# Gray pointer buses of the flat design

set check gray_buses_flat
set max_delay_limit 800.0
set spread_limit 200.0
set misses {}

proc fail_run {message} {
  puts "gray_buses_flat: FAIL, $message"
  exit 1
}

# Read both levels at SS in func mode
set ::env(RXSS_CORNER) slow
set ::env(RXSS_MODE) func
source [file dirname [info script]]/flat_design.tcl

set report_file $root/doc/gray_buses.rst
if {[info exists ::env(RXSS_REPORT)]} {
  set report_file [file normalize $::env(RXSS_REPORT)]
}

proc relative {path} {
  upvar #0 root root
  if {[string first $root/ $path] == 0} {
    return [string range $path [string length $root/] end]
  }
  return $path
}

proc relative_name {name partition} {
  return [string range $name [string length $partition/] end]
}

# Find the last commit that changed the RTL, constraints or flow before a run exported its layout.
# The sign-off runs record no commit, so this is the closest statement that git can back.
proc layout_commit {netlist} {
  upvar #0 root root
  set stamp [clock format [file mtime $netlist] -format "%Y-%m-%d %H:%M:%S +0000" -gmt 1]
  if {[catch {exec git -C $root log -1 --format=%h --before=$stamp -- rtl constraints flow} commit] || $commit eq ""} {
    fail_run "no commit found for [relative $netlist] ($commit)"
  }
  return [list $commit $stamp]
}
lassign [layout_commit $chain_netlist] chain_commit chain_stamp
lassign [layout_commit $top_netlist] top_commit top_stamp
puts "$check: partition layout of $chain_commit (exported $chain_stamp), top layout of $top_commit (exported $top_stamp)"

# Measure one bit: the worst setup path into a first stage, from its source flop's clock pin
proc measure_bit {stage_pin} {
  set ends [find_timing_paths -to $stage_pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return [list unconstrained - - - -]
  }
  set end [lindex $ends 0]
  if {[$end is_unconstrained]} {
    return [list unconstrained - - - -]
  }
  set source [get_full_name [[[[$end path] start_path] pin] instance]]
  set clock [get_property $end startpoint_clock]
  set clock_name [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]

  # Read the times from the report, since a path end keeps neither the source clock pin's arrival nor the exception's value
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set clock_time ""
  foreach line [split $text \n] {
    if {[string first " $source/CLK (" $line] >= 0} {
      regexp {^\s*\S+\s+(\S+)\s+[\^v]\s} $line -> clock_time
      break
    }
  }
  if {$clock_time eq "" || ![regexp -line {^\s*(\S+)\s+data arrival time} $text -> arrival]} {
    return [list unreported $source $clock_name - -]
  }
  set delay [expr {$arrival - $clock_time}]
  set bound "-"
  if {[$end is_path_delay]} {
    regexp -line {^\s*(\S+)\s+\S+\s+max_delay\s*$} $text -> bound
  }
  return [list timed $source $clock_name $delay $bound]
}

# Measure every bus of every partition
set first_stage_names [lsort -dictionary [lmap cell [get_cells -hierarchical *stage1] {get_full_name $cell}]]
set rows {}
foreach partition $partitions {
  regexp {(\d+)$} $partition -> index
  foreach {bus sync_name source_pattern source_clock} [list \
      write u_write_gray_sync "$partition/u_elastic/write_*" lane_rclk_$index \
      read u_read_gray_sync "$partition/u_elastic/read_*" core_clk] {
    set stages {}
    foreach stage $first_stage_names {
      if {[string match $partition/u_elastic/gray_bit*.$sync_name/stage1 $stage]} {
        lappend stages $stage
      }
    }
    set bus_misses {}
    if {[llength $stages] != 4} {
      lappend bus_misses "[llength $stages] of 4 first stages found"
    }
    set delays {}
    set worst_bit {}
    foreach stage $stages {
      set pin [get_pins -quiet $stage/D]
      if {[llength $pin] != 1} {
        lappend bus_misses "$stage has no D pin"
        continue
      }
      lassign [measure_bit $pin] status source clock delay bound
      if {$status ne "timed"} {
        puts [format "BIT %-10s %-6s %-52s %s" $partition $bus [relative_name $stage $partition] $status]
        lappend bus_misses "[relative_name $stage $partition] $status"
        continue
      }
      puts [format "BIT %-10s %-6s %-52s <- %-44s %-12s %7.1f ps  bound %s" $partition $bus \
        [relative_name $stage $partition] [relative_name $source $partition] $clock $delay $bound]
      if {![string match $source_pattern $source]} {
        lappend bus_misses "source $source is not a $bus pointer register"
      }
      if {$clock ne $source_clock} {
        lappend bus_misses "source $source clocked by $clock, not $source_clock"
      }
      if {$bound eq "-" || abs($bound - $max_delay_limit) > 0.01} {
        lappend bus_misses "[relative_name $stage $partition] bound $bound, not the $max_delay_limit ps exception"
      }
      lappend delays $delay
      if {$worst_bit eq {} || $delay > [lindex $worst_bit 2]} {
        set worst_bit [list $source $stage $delay]
      }
    }

    # Judge the bus on its worst bit and its spread
    if {[llength $delays] == 4} {
      set worst [tcl::mathfunc::max {*}$delays]
      set spread [expr {$worst - [tcl::mathfunc::min {*}$delays]}]
      if {$worst > $max_delay_limit} {
        lappend bus_misses [format "delay %.1f ps over %.0f ps" $worst $max_delay_limit]
      }
      if {$spread > $spread_limit} {
        lappend bus_misses [format "spread %.1f ps over %.0f ps" $spread $spread_limit]
      }
      set worst_text [format %.1f $worst]
      set spread_text [format %.1f $spread]
    } else {
      lappend bus_misses "[llength $delays] of 4 bits timed"
      set worst_text "-"
      set spread_text "-"
    }
    set verdict [expr {[llength $bus_misses] ? "FAIL" : "PASS"}]
    foreach miss $bus_misses {
      lappend misses "$partition $bus: $miss"
    }
    lassign $worst_bit source stage
    lappend rows [list $partition $bus [relative_name $source $partition] \
      [relative_name $stage $partition] [llength $delays] $worst_text $spread_text $verdict]
  }
}

if {[llength $rows] != 16} {
  lappend misses "[llength $rows] buses measured, expected 16"
}

# Print the summary
puts [format "%-10s %-6s %-40s %-48s %5s %9s %10s  %s" partition bus "source flop (worst bit)" "first stage (worst bit)" bits "delay ps" "spread ps" result]
foreach row $rows {
  puts [format "%-10s %-6s %-40s %-48s %5s %9s %10s  %s" {*}$row]
}
puts "limits: delay $max_delay_limit ps, spread $spread_limit ps"

# Write the document
set parasitics_text "parasitics missing"
if {$with_parasitics} {
  set parasitics_text "parasitics/[file tail $chain_spef] of each run"
}
set chain_run_name [relative $chain_run]
set top_run_name [relative $top_run]
set text {}
lappend text "Gray pointer buses" "==================" ""
lappend text "This file is generated by \`\`scripts/gray_buses_flat.tcl\`\`. \`\`make check-gray\`\` writes it to"
lappend text "\`\`build/flat/gray_buses.rst\`\`, and \`\`make doc-gray\`\` copies it here." ""
lappend text "Each of the eight partition copies has two Gray pointer buses in its elastic"
lappend text "buffer, the write pointer from \`\`lane_rclk\`\` into \`\`core_clk\`\` and the read"
lappend text "pointer back. Every bus is measured in the flat design, which OpenSTA builds"
lappend text "from the final netlists of both levels with the top's parasitics and the"
lappend text "partition's parasitics under each copy. The delay of a bit runs from the clock"
lappend text "pin of its source flop to the D pin of the first synchronizer stage, on the"
lappend text "worst setup path at the SS corner in \`\`func\`\` mode. The spread is the"
lappend text "difference between the slowest and the fastest of the four bits. Bit 3 of"
lappend text "each pointer leaves the binary pointer register, because synthesis merges the"
lappend text "two equal bits." ""
lappend text "The figures come from the sign-off runs \`\`$chain_run_name\`\` and"
lappend text "\`\`$top_run_name\`\` ($parasitics_text). The last commits that"
lappend text "changed the RTL, constraints or flow before these runs exported their layouts"
lappend text "are \`\`$chain_commit\`\` for the partition and \`\`$top_commit\`\` for the top." ""
lappend text ".. list-table::" "   :header-rows: 1" ""
set header [list "partition copy" bus "source flop (worst bit)" "first synchronizer stage (worst bit)" \
  "bits timed" "delay (worst bit), ps" "spread, ps" "delay limit, ps" "spread limit, ps" result]
set bus_names {write "write pointer" read "read pointer"}
foreach row [concat [list $header] [lmap row $rows {
    lassign $row partition bus source stage bits worst spread verdict
    set source [expr {$source eq "" ? "-" : "``$source``"}]
    set stage [expr {$stage eq "" ? "-" : "``$stage``"}]
    list "``$partition``" [dict get $bus_names $bus] $source $stage $bits $worst $spread \
      [format %.0f $max_delay_limit] [format %.0f $spread_limit] $verdict
  }]] {
  lappend text "   * - [lindex $row 0]"
  foreach cell [lrange $row 1 end] {
    lappend text "     - $cell"
  }
}
lappend text ""
if {[llength $misses]} {
  lappend text "The check failed with [llength $misses] misses:" ""
  foreach miss $misses {
    lappend text "- $miss"
  }
} else {
  lappend text "Every bit is timed against the specification's 800 ps exception, and all 16"
  lappend text "buses meet both limits."
}
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $text \n]
close $handle
puts "$check: report in [relative $report_file]"

# Verdict
if {!$with_parasitics} {
  fail_run "parasitics missing (RXSS_NO_SPEF=1), nothing can pass"
}
if {[llength $misses]} {
  foreach miss $misses {
    puts "$check: $miss"
  }
  fail_run "[llength $misses] misses over [llength $rows] buses"
}
puts "gray_buses_flat: PASS, 16 buses within [format %.0f $max_delay_limit] ps and [format %.0f $spread_limit] ps"
