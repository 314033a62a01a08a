# Channel widths between partitions

set channel_limit 12.0
set misses 0

proc fail_run {message} {
  puts "channels: FAIL, $message"
  exit 1
}

if {![info exists ::env(RXSS_ODB)] || ![file exists $::env(RXSS_ODB)]} {
  fail_run "no top database, set RXSS_ODB"
}
read_db $::env(RXSS_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "channels: [$block getName], [file tail $::env(RXSS_ODB)]"

# Find the placed partitions
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rxss_chain"} {
    continue
  }
  if {![$inst isPlaced]} {
    fail_run "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 8} {
  fail_run "found [llength $boxes] partitions, expected 8"
}

# Group the partitions into rows by overlapping y, then measure each gap between x neighbours
set rows {}
foreach box [lsort -integer -index 2 $boxes] {
  set placed 0
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set first [lindex $rows $index 0]
    if {[lindex $box 2] < [lindex $first 4] && [lindex $box 4] > [lindex $first 2]} {
      lset rows $index [concat [lindex $rows $index] [list $box]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend rows [list $box]
  }
}
if {[llength $rows] != 2} {
  fail_run "partitions form [llength $rows] rows, expected 2"
}

set channels 0
foreach row $rows {
  set row [lsort -integer -index 1 $row]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set left [lindex $row [expr {$index - 1}]]
    set right [lindex $row $index]
    set width [expr {([lindex $right 1] - [lindex $left 3]) / double($dbu)}]
    set verdict [expr {$width >= 0 && $width <= $channel_limit ? "PASS" : "FAIL"}]
    if {$verdict ne "PASS"} {
      incr misses
    }
    incr channels
    puts [format "%-4s  %-10s to %-10s %6.2f um, limit %.0f um" $verdict [lindex $left 0] [lindex $right 0] $width $channel_limit]
  }
}
if {$channels != 6} {
  fail_run "measured $channels channels, expected 6"
}

if {$misses} {
  puts "channels: FAIL, $misses of $channels channels too wide or overlapping"
  exit 1
}
puts "channels: PASS, $channels channels"
