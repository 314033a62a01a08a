# Top layout

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

# Snap to 0.432 um in x (M5 tracks and sites) and 0.54 um in y (two rows)
proc snap {value step} {
  return [expr {int(round($value / double($step))) * $step}]
}
set x_step [expr {round(0.432 * $dbu)}]
set y_step [expr {round(0.54 * $dbu)}]

set chain_master [$db findMaster rxss_chain]
if {$chain_master eq "NULL"} {
  error "layout: the rxss_chain abstract is not loaded"
}
set part_width [$chain_master getWidth]
set part_height [$chain_master getHeight]
set margin [expr {2 * $dbu}]
set channel [expr {10 * $dbu}]
set row_span [expr {4 * $part_width + 3 * $channel}]
puts "layout: partition [expr {$part_width / double($dbu)}] x [expr {$part_height / double($dbu)}] um"

# North row P0 to P3 from the west edge
set north_y [snap [expr {$die_height - $margin - $part_height}] $y_step]
for {set index 0} {$index < 4} {incr index} {
  set inst [$block findInst u_chain_$index]
  $inst setOrient R0
  $inst setLocation [snap [expr {$margin + $index * ($part_width + $channel)}] $x_step] $north_y
  $inst setPlacementStatus FIRM
}

# South row P4 to P7, mirrored so that their spine edge faces north, flush east
set south_x [expr {$die_width - $margin - $row_span}]
for {set index 4} {$index < 8} {incr index} {
  set inst [$block findInst u_chain_$index]
  $inst setOrient MX
  $inst setLocation [snap [expr {$south_x + ($index - 4) * ($part_width + $channel)}] $x_step] $margin
  $inst setPlacementStatus FIRM
}

# PLL keep-out in the northeast corner, closed to cells and to routing on every layer
set pll_x [snap [expr {$margin + $row_span + 6 * $dbu}] $x_step]
set pll_y [expr {$north_y - $margin}]
odb::dbBlockage_create $block $pll_x $pll_y $die_width $die_height
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $pll_x $pll_y $die_width $die_height
  }
}
puts "layout: PLL keep-out [expr {$pll_x / double($dbu)}] to [expr {$die_width / double($dbu)}] x [expr {$pll_y / double($dbu)}] to [expr {$die_height / double($dbu)}] um"

# Block a row band around its partitions, leaving the partitions themselves unblocked, and leave
# the strip between each partition and the die edge open for the lane port buffers (lane_side north or south).
# The macro placer subtracts blockages and macros separately, so an overlap would count twice.
proc band_blockages {x_low x_high y_low y_high partitions lane_side} {
  set block [ord::get_db_block]
  set edges {}
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set edges [lsort -integer -index 0 $edges]
  set part_low [lindex $edges 0 2]
  set part_high [lindex $edges 0 3]
  set x $x_low
  foreach edge $edges {
    lassign $edge left right
    if {$left > $x} {
      odb::dbBlockage_create $block $x $y_low $left $y_high
    }
    if {$lane_side eq "north"} {
      odb::dbBlockage_create $block $left $y_low $right $part_low
    } else {
      odb::dbBlockage_create $block $left $part_high $right $y_high
    }
    set x $right
  }
  if {$x < $x_high} {
    odb::dbBlockage_create $block $x $y_low $x_high $y_high
  }
}

# Keep standard cells out of the partition rows and channels, so that the top's logic stays in the
# spine and the southwest block, and the lane buffers between their pins and partitions
set north_parts [lmap index {0 1 2 3} {$block findInst u_chain_$index}]
set south_parts [lmap index {4 5 6 7} {$block findInst u_chain_$index}]
band_blockages 0 $pll_x [expr {$north_y - $margin}] $die_height $north_parts north
band_blockages [expr {$south_x - $margin}] $die_width 0 [expr {2 * $margin + $part_height}] $south_parts south

# Cut the rows under every placement blockage. tapcell cuts rows only around macros, and taps left under a blockage fail the placement check.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  set blocked {}
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      lappend blocked [list [$area xMin] [$area xMax]]
    }
  }
  if {[llength $blocked] == 0} {
    continue
  }
  set free {}
  set x [$box xMin]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span left right
    if {$left > $x} {
      lappend free [list $x $left]
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < [$box xMax]} {
    lappend free [list $x [$box xMax]]
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set origin_x [$box xMin]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set piece 0
  foreach span $free {
    lassign $span left right
    set first [expr {$origin_x + int(ceil(($left - $origin_x) / double($site_width))) * $site_width}]
    set sites [expr {($right - $first) / $site_width}]
    if {$sites >= 20} {
      odb::dbRow_create $block ${name}_$piece $site $first $y $orient HORIZONTAL $sites $site_width
      incr piece
    }
  }
}

# Metric banks in one row along the spine. The pipelines of banks 0 to 2 are placed east of their banks,
# toward the crossbar, and those of banks 3 to 7 west of theirs (runs 32 and 33), so banks 0 to 2 are
# mirrored (MY) to face their pins east. With every bank's pins on its west edge, the detailed router
# found no path from the pins of banks 0 to 2 across the banks (DRT-0255, runs/033).
set mirrored_banks {0 1 2}
set spine_bottom [expr {$margin + $part_height}]
set bank_master [$db findMaster fakeram_256x64]
# Snap the banks' y to 2.16 um, a multiple of both the two-row step and the 0.048 um M4 track pitch.
# Their pins are M4 shapes 0.024 um tall, and off the track grid the detailed router reaches none of them (DRT-0255).
set bank_y [snap [expr {($spine_bottom + $north_y - [$bank_master getHeight]) / 2}] [expr {round(2.16 * $dbu)}]]
set bank_pitch [expr {($die_width - 60 * $dbu) / 8}]
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_bank_$index/u_ram/u_macro]
  if {$inst eq "NULL"} {
    error "layout: bank $index not found"
  }
  set bank_x [snap [expr {40 * $dbu + $index * $bank_pitch}] $x_step]
  $inst setOrient [expr {$index in $mirrored_banks ? "MY" : "R0"}]
  $inst setLocation $bank_x $bank_y
  $inst setPlacementStatus FIRM
}

# Place a pin on the die edge, snapped to its layer's track
proc edge_pin {name layer x y} {
  if {$layer eq "M5"} {
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.096} -force_to_die_boundary
  } else {
    set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.096 0.024} -force_to_die_boundary
  }
}

# Lane pins straight above or below the partition pins they feed
set lane_pins {lane_rclk rst_lane_n lane_valid lane_start}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_chain_$index]
  set origin_x [lindex [$inst getLocation] 0]
  set edge_y [expr {$index < 4 ? $die_height / double($dbu) : 0.0}]
  foreach mterm [$chain_master getMTerms] {
    set name [$mterm getName]
    if {$name in $lane_pins} {
      set port "$name\[$index\]"
    } elseif {[regexp {^lane_data\[(\d+)\]$} $name -> bit]} {
      set port "lane_data\[[expr {64 * $index + $bit}]\]"
    } else {
      continue
    }
    set box [$mterm getBBox]
    set x [expr {($origin_x + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
    edge_pin $port M5 $x $edge_y
  }
}

# core_clk on the east edge just south of the keep-out
edge_pin core_clk M4 [expr {$die_width / double($dbu)}] [expr {$pll_y / double($dbu) - 4.0}]

# West edge, the result link and register port lowest beside the southwest block
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set west_pins [concat res_valid res_last res_ready [bits res_data 32] \
  cfg_clk rst_cfg_n cfg_req cfg_we cfg_ack [bits cfg_addr 8] [bits cfg_wdata 32] [bits cfg_rdata 32] \
  rst_core_n scan_clk scan_en test_mode [bits scan_in 12] [bits scan_out 12]]
set west_y 4.0
foreach pin $west_pins {
  edge_pin $pin M4 0.0 $west_y
  set west_y [expr {$west_y + 0.96}]
}

# Check that every pin was placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "layout: [$bterm getName] has no place"
  }
}
