# Floorplan and scan check

set level $::env(RXSS_LEVEL)
set root [file normalize [file dirname [info script]]/..]
source $root/flow/scan.tcl

# Trace a clock net back to a port like scan_clock_source, without its depth limit of 16 levels,
# which a routed top's tree and delay chains exceed. Each net is traced once.
proc clock_source {net ports {depth 0}} {
  if {$net eq "NULL"} {
    return ""
  }
  if {$depth > 500} {
    error "check_floorplan: clock trace deeper than 500 levels at [$net getName]"
  }
  set key [$net getId]
  if {[info exists ::clock_sources($key)]} {
    return $::clock_sources($key)
  }
  set ::clock_sources($key) ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $ports} {
      return [set ::clock_sources($key) [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      set source [clock_source [$input getNet] $ports [expr {$depth + 1}]]
      if {$source ne ""} {
        return [set ::clock_sources($key) $source]
      }
    }
  }
  return ""
}

read_db $::env(RXSS_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0

proc report_item {name ok detail} {
  upvar misses misses
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr misses
  }
}

proc setting {file name} {
  set text [read [open $file]]
  if {![regexp -line "^export $name *\\??= *(.*)\$" $text -> value]} {
    error "check: $name is not set in $file"
  }
  return [string trim $value]
}

proc limit {file key} {
  set text [read [open $file]]
  if {![regexp -line "^$key *= *\"(\[^\"\]*)\"" $text -> value]} {
    error "check: $key is not in $file"
  }
  return $value
}

# Interiors of two boxes, given as {x_min y_min x_max y_max}, overlap
proc overlaps {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc microns {value} {
  upvar dbu dbu
  return [expr {$value / double($dbu)}]
}

# Read the settings and limits
set config $root/flow/$level/config.mk
set limits $root/signoff/$level.limits.toml
set top_layer [limit $limits top_layer]
set supply_layer [limit $limits top_supply_layer]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $level, die [microns [$die dx]] x [microns [$die dy]] um"

# Routing layers
set max_layer [setting $config MAX_ROUTING_LAYER]
report_item routing_layers [expr {$max_layer eq $top_layer}] "MAX_ROUTING_LAYER $max_layer, limit $top_layer"

set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set limit_layer [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_layer : $top_layer}]
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $limit_layer] getRoutingLevel]} {
        lappend high_pins "[$bterm getName]/$layer"
      }
    }
  }
}
report_item pin_layers [expr {[llength $high_pins] == 0}] "pins above the limit: [llength $high_pins] [lrange $high_pins 0 4]"

set supply_found 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_layer} {
          incr supply_found
        }
      }
    }
  }
}
report_item supply_pins [expr {$supply_found > 0}] "$supply_found supply pin shapes on $supply_layer"

# Utilization of the core by standard cells
set cell_area 0
set macro_area 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isFiller]} {
    incr fillers
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
# The partition's starting utilization is read on the placed netlist before the clock tree, and must
# stay within the specification's 58%. A database with its clock tree has its figure reported only.
set placed [string match *3_place* [file tail $::env(RXSS_ODB)]]
set placed_limit [expr {$level eq "rxss_chain" ? 58.0 : 75.0}]
if {$placed} {
  report_item utilization [expr {$utilization <= $placed_limit}] [format "%.1f%% of the free core area at placement, at most %.0f%%" $utilization $placed_limit]
} elseif {$fillers == 0} {
  report_item utilization 1 [format "%.1f%% of the free core area after the clock tree" $utilization]
} else {
  report_item utilization 1 [format "%.1f%% of the free core area without %d fillers, after routing" $utilization $fillers]
}
if {$level eq "rxss_chain"} {
  set ratio [expr {[$die dx] / double([$die dy])}]
  report_item aspect [expr {$ratio > 0.8 && $ratio < 1.25}] [format "width over height %.2f" $ratio]
}

# Every cell inside the core
set outside 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr outside
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
report_item cells_in_core [expr {$outside == 0}] "$outside cells unplaced or outside the core"

# Pin sides
proc pin_side {bterm} {
  upvar die die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$die yMax] - 200} { return north }
  if {$y <= [$die yMin] + 200} { return south }
  if {$x >= [$die xMax] - 200} { return east }
  if {$x <= [$die xMin] + 200} { return west }
  return inside
}

proc expected_side {level name} {
  if {$level eq "rxss_chain"} {
    return [expr {[regexp {^(lane_|rst_lane_n)} $name] ? "north" : "south"}]
  }
  if {[regexp {^(lane_rclk|rst_lane_n|lane_valid|lane_start)\[(\d+)\]$} $name -> base index]} {
    return [expr {$index < 4 ? "north" : "south"}]
  }
  if {[regexp {^lane_data\[(\d+)\]$} $name -> bit]} {
    return [expr {$bit / 64 < 4 ? "north" : "south"}]
  }
  if {$name eq "core_clk"} {
    return east
  }
  return west
}

set wrong_side {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set side [pin_side $bterm]
  set want [expected_side $level [$bterm getName]]
  if {$side ne $want} {
    lappend wrong_side "[$bterm getName] $side"
  }
}
report_item pin_sides [expr {[llength $wrong_side] == 0}] "$signal_pins pins, [llength $wrong_side] on the wrong side [lrange $wrong_side 0 3]"

if {$level eq "rxss_chain"} {
  set clock_box [[$block findBTerm core_clk] getBBox]
  set offset [microns [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
  report_item core_clk_centre [expr {$offset <= 1.0}] [format "%.2f um from the centre of the south edge" $offset]
}

# Macros and keep-outs
if {$level eq "rxss_top"} {
  set bad_orient {}
  set macro_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    incr macro_count
    set orient [$inst getOrient]
    if {[$master getName] eq "rxss_chain"} {
      regexp {u_chain_(\d+)} [$inst getName] -> index
      set want [expr {$index < 4 ? "R0" : "MX"}]
    } else {
      regexp {u_bank_(\d+)} [$inst getName] -> index
      set want [expr {$index < 3 ? "MY" : "R0"}]
    }
    if {$orient ne $want} {
      lappend bad_orient "[$inst getName] $orient"
    }
  }
  report_item macro_orientation [expr {$macro_count == 16 && [llength $bad_orient] == 0}] "$macro_count macros, wrong: $bad_orient"

  # The PLL keep-out is the placement blockage in the northeast corner of the die
  set pll ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
      set pll $box
    }
  }
  report_item pll_blockage [expr {$pll ne ""}] "placement blockage in the northeast corner"
  if {$pll ne ""} {
    set pll_text [format "%.1f to %.1f x %.1f to %.1f um" [microns [$pll xMin]] [microns [$pll xMax]] [microns [$pll yMin]] [microns [$pll yMax]]]
    set in_pll 0
    foreach inst [$block getInsts] {
      if {[overlaps [corners [$inst getBBox]] [corners $pll]]} {
        incr in_pll
      }
    }
    report_item pll_cells [expr {$in_pll == 0}] "$in_pll cells in the keep-out ($pll_text)"

    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$pll xMin] && [$box yMin] <= [$pll yMin] && [$box xMax] >= [$pll xMax] && [$box yMax] >= [$pll yMax]} {
        lappend blocked [[$box getTechLayer] getName]
      }
    }
    set open_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
        lappend open_layers [$layer getName]
      }
    }
    report_item pll_routing [expr {[llength $open_layers] == 0}] "layers without a routing blockage: $open_layers"

    set wires_in_pll 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[overlaps [corners $wire] [corners $pll]]} {
            incr wires_in_pll
          }
        }
      }
    }
    report_item pll_supply [expr {$wires_in_pll == 0}] "$wires_in_pll supply shapes in the keep-out"
  }
} else {
  set macro_count [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
  report_item macros [expr {$macro_count == 0}] "$macro_count macros, none planned"
}

# Scan chains
if {$level eq "rxss_chain"} {
  set chain_ports {0 1 2 3}
  set clock_ports {core_clk lane_rclk}
} else {
  set chain_ports {8 9 10 11}
  set clock_ports {core_clk cfg_clk}
}

set in_chains 0
foreach chain $chain_ports {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set latches 0
  set sources {}
  set ends_ok 0
  set last ""
  while {$net ne "NULL" && $length < 100000} {
    # Look through buffers on the way to the next scan input
    set reached [list $net]
    for {set index 0} {$index < [llength $reached]} {incr index} {
      foreach iterm [[lindex $reached $index] getITerms] {
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          lappend reached [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if {[$out_bterm getNet] in $reached} {
      set ends_ok 1
      break
    }
    set next NULL
    foreach iterm [concat {*}[lmap reached_net $reached {$reached_net getITerms}]] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        incr length
        set last $inst
        lappend sources [clock_source [[$inst findITerm CLK] getNet] $clock_ports]
        set next [[$inst findITerm QN] getNet]
        break
      }
      if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        incr latches
        set next [[$inst findITerm Q] getNet]
        break
      }
    }
    set net $next
  }
  incr in_chains $length
  set changes 0
  for {set index 1} {$index < [llength $sources]} {incr index} {
    if {[lindex $sources $index] ne [lindex $sources [expr {$index - 1}]]} {
      incr changes
    }
  }
  set core_ends [expr {[lindex $sources 0] eq "core_clk" && [lindex $sources end] eq "core_clk"}]
  set sync_end [expr {$last ne "" && [string match *stage1 [$last getName]]}]
  set ok [expr {$ends_ok && $length > 0 && $core_ends && $latches == $changes && !$sync_end}]
  report_item "scan_chain_$chain" $ok "$length flops, $latches lockup latches, $changes clock changes, reaches scan_out $ends_ok, core ends $core_ends"
}

set scan_flops [llength [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set plain_flops [llength [lmap inst [$block getInsts] {expr {[string match DFFHQN* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
report_item scan_coverage [expr {$in_chains == $scan_flops && $plain_flops == 0}] "$in_chains of $scan_flops scan flops in chains, $plain_flops plain flops left"

# Check supply connections
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
report_item supply_connections [expr {[llength $unconnected] == 0}] "[llength $unconnected] supply pins without a net [lrange $unconnected 0 3]"

# Check legal placement
set legal [expr {![catch {check_placement} placement_message]}]
report_item placement_legal $legal [expr {$legal ? "check_placement clean" : $placement_message}]

# Check macros inside the die and apart
set macro_boxes {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [corners [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
    lappend macro_faults "[$inst getName] outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "[$inst getName] not fixed"
  }
  foreach {other other_box} $macro_boxes {
    if {[overlaps $box $other_box]} {
      lappend macro_faults "[$inst getName] overlaps $other"
    }
  }
  lappend macro_boxes [$inst getName] $box
}
report_item macros_legal [expr {[llength $macro_faults] == 0}] "[expr {[llength $macro_boxes] / 2}] macros, faults: [lrange $macro_faults 0 3]"

if {$misses} {
  puts "check: $misses items FAILED"
  exit 1
}
puts "check: all items passed"
