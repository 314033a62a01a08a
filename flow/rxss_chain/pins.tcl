# Partition pins

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set centre [expr {($die_left + $die_right) / 2.0}]

set track_pitch 0.048

proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    error "pins: no bits of bus $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Place a list of pins left to right, the first one at x_first, every step tracks apart.
proc place_row {pins x_first step y} {
  # M5 tracks
  set track_pitch 0.048
  set track_offset 0.012
  set index [expr {round(($x_first - $track_offset) / $track_pitch)}]
  foreach pin $pins {
    set x [expr {$track_offset + $index * $track_pitch}]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.096} -force_to_die_boundary
    incr index $step
  }
}

# Lane edge (north), clock in the middle
set lane_low [lrange [bus_bits lane_data] 0 31]
set lane_high [lrange [bus_bits lane_data] 32 63]
set lane_step 12
set lane_pitch [expr {$lane_step * $track_pitch}]
set north_left [concat $lane_low rst_lane_n lane_valid]
set north_right [concat lane_start $lane_high]
place_row $north_left [expr {$centre - ([llength $north_left] + 1) * $lane_pitch}] $lane_step $die_top
place_row lane_rclk $centre 1 $die_top
place_row $north_right [expr {$centre + $lane_pitch}] $lane_step $die_top

# Spine edge (south), core_clk in the middle with the record and alignment pins next to it
set rec_low [lrange [bus_bits rec_data] 0 31]
set rec_high [lrange [bus_bits rec_data] 32 63]
set south_left [concat scan_clk scan_en test_mode [bus_bits scan_in] \
  [bus_bits ctl_window_length] [bus_bits ctl_window_start] \
  ctl_enable rst_core_n aln_arm aln_start aln_skip aln_advance $rec_low]
set south_right [concat $rec_high rec_valid aln_marker aln_credit aln_flush \
  sts_elastic_overflow sts_deskew_overflow sts_lane_reset \
  [bus_bits ctl_slot_length] [bus_bits scan_out]]
set spine_step 8
set spine_pitch [expr {$spine_step * $track_pitch}]
place_row $south_left [expr {$centre - [llength $south_left] * $spine_pitch}] $spine_step $die_bottom
place_row core_clk $centre 1 $die_bottom
place_row $south_right [expr {$centre + $spine_pitch}] $spine_step $die_bottom

# Check that every pin was placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no place"
  }
}
