# Hand-off view read-back

set level $::env(RXSS_LEVEL)
set views [file normalize $::env(RXSS_VIEWS)]
set tool [expr {[info commands read_db] ne "" ? "openroad" : "sta"}]
set check "handoff_check: $level in $tool"
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail_run {message} {
  puts "$::check: FAIL, $message"
  exit 1
}

proc view {name} {
  set path $::views/$name
  if {![file exists $path] || [file size $path] == 0} {
    fail_run "missing view $name"
  }
  return $path
}

# Keep the signal bits of a list of pin names, without supplies and bus names
proc signal_bits {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict set buses $bus 1
    }
  }
  set bits {}
  foreach name $names {
    if {$name ni {VDD VSS} && ![dict exists $buses $name]} {
      lappend bits $name
    }
  }
  return [lsort $bits]
}

# Run one read and stop on its error
proc read_view {command args} {
  if {[catch {$command {*}$args} result]} {
    fail_run "$command [lindex $args end]: $result"
  }
  return $result
}

# Read the ASAP7 SS libraries and the banks' typical view to link against
source $::env(RXSS_ROOT)/scripts/asap7_corner.tcl
if {$tool eq "sta"} {
  # The platform's suppression of its output-pin timing groups (STA 1212) is written for OpenROAD.
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
read_asap7_corner SS
read_view read_liberty $platform/lib/NLDM/fakeram_256x64.lib
puts "$check: ASAP7 SS libraries and fakeram_256x64 read"

# Abstracts
if {$tool eq "openroad"} {
  read_view read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_view read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_view read_lef -library $platform/lef/fakeram_256x64.lef
  foreach block {rxss_chain rxss_top} {
    read_view read_lef -library [view $block.lef]
    set master [[ord::get_db] findMaster $block]
    if {$master eq "NULL"} {
      fail_run "$block.lef holds no macro $block"
    }
    set supply_layers {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            dict set supply_layers [$mterm getName] [[$box getTechLayer] getName] 1
          }
        }
      }
    }
    set abstract_pins($block) {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend abstract_pins($block) [$mterm getName]
      }
    }
    set abstract_pins($block) [lsort $abstract_pins($block)]
    set pin_count [llength $abstract_pins($block)]
    set obstruction_layers {}
    foreach box [$master getObstructions] {
      dict incr obstruction_layers [[$box getTechLayer] getName]
    }
    foreach supply {VDD VSS} {
      if {![dict exists $supply_layers $supply]} {
        fail_run "$block.lef has no $supply pin"
      }
    }
    if {$pin_count == 0 || [dict size $obstruction_layers] == 0} {
      fail_run "$block.lef has $pin_count signal pins and [dict size $obstruction_layers] obstruction layers"
    }
    puts "$check: $block.lef read, [format %.2f [expr {[$master getWidth] / 1000.0}]] x [format %.2f [expr {[$master getHeight] / 1000.0}]] um,\
      $pin_count signal pins, VDD on [dict keys [dict get $supply_layers VDD]], VSS on [dict keys [dict get $supply_layers VSS]]"
    puts "$check: $block.lef obstructions by layer: $obstruction_layers"
  }
}

# Read the Liberty views of the level, and of the partition below the top.
# Both corners hold the same cell, so the level links against the first read, the slow one.
set blocks [expr {$level eq "rxss_top" ? {rxss_chain rxss_top} : {rxss_chain}}]
foreach block $blocks {
  foreach corner {slow fast} {
    read_view read_liberty [view ${block}_$corner.lib]
    set cell [get_lib_cells -quiet ${block}_$corner/$block]
    if {[llength $cell] != 1} {
      fail_run "${block}_$corner.lib holds no cell $block"
    }
    set liberty_pins($block,$corner) [signal_bits [lmap pin [get_lib_pins ${block}_$corner/$block/*] {get_name $pin}]]
    puts "$check: ${block}_$corner.lib read, [llength $liberty_pins($block,$corner)] pins"
  }
  if {$liberty_pins($block,slow) ne $liberty_pins($block,fast)} {
    fail_run "${block}_slow.lib and ${block}_fast.lib have different pins"
  }
}

# Link the netlist
read_view read_verilog [view $level.v]
read_view link_design $level
set unlinked {}
set leaf_count 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaf_count
  if {[[$instance cell] liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
}
$iterator finish
if {[llength $unlinked]} {
  fail_run "[llength $unlinked] cells of $level.v have no Liberty view, first [lrange $unlinked 0 4]"
}
puts "$check: $level.v linked, $leaf_count cells, every one with a Liberty view"

# Compare the ports of the netlist with the pins of each view
set ports {}
foreach port [get_ports *] {
  lappend ports [get_name $port]
}
set ports [signal_bits $ports]
foreach corner {slow fast} {
  if {$liberty_pins($level,$corner) ne $ports} {
    fail_run "${level}_$corner.lib pins differ from the ports of $level.v"
  }
}
if {[info exists abstract_pins($level)] && $abstract_pins($level) ne $ports} {
  fail_run "$level.lef pins differ from the ports of $level.v"
}
if {$level eq "rxss_top"} {
  set partitions [get_cells -quiet u_chain_* -filter "ref_name == rxss_chain"]
  if {[llength $partitions] != 8} {
    fail_run "$level.v holds [llength $partitions] rxss_chain instances, expected 8"
  }
  set partition_pins [signal_bits [lmap pin [get_pins u_chain_0/*] {lindex [split [get_name $pin] /] end}]]
  if {$partition_pins ne $liberty_pins(rxss_chain,slow)} {
    fail_run "u_chain_0 pins in $level.v differ from rxss_chain_slow.lib"
  }
  if {[info exists abstract_pins(rxss_chain)] && $abstract_pins(rxss_chain) ne $liberty_pins(rxss_chain,slow)} {
    fail_run "rxss_chain.lef pins differ from rxss_chain_slow.lib"
  }
}
puts "$check: [llength $ports] ports match the pins of the Liberty views[expr {[info exists abstract_pins($level)] ? " and the abstract" : ""}]"

# Tell whether a driver reaches a cell input or an output port
proc drives_load {driver} {
  if {[$driver net] eq "NULL"} {
    return 0
  }
  set loaded 0
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      set loaded 1
    }
  }
  $connected finish
  return $loaded
}

# Read each corner's parasitics and count the nets they annotate.
# A driver without parasitics passes only when it drives no load (the tree's clkload cells).
set net_count [llength [get_nets -hierarchical *]]
foreach corner {slow fast typical} {
  set spef [view ${level}_$corner.spef]
  set spef_nets [exec grep -c {^\*D_NET} $spef]
  read_view read_spef $spef

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set section ""
  set counts {}
  set unloaded 0
  set missing {}
  foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers\.} $line -> count]} {
      set section unannotated
      dict set counts $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.} $line -> count]} {
      set section partial
      dict set counts $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {$driver eq ""} {
        set driver [get_ports -quiet $name]
      }
      if {$section eq "unannotated" && [llength $driver] == 1 && ![drives_load $driver]} {
        incr unloaded
      } else {
        lappend missing $name
      }
    }
  }
  if {[dict size $counts] != 2} {
    fail_run "report_parasitic_annotation not understood after ${level}_$corner.spef"
  }
  if {[llength $missing]} {
    fail_run "${level}_$corner.spef leaves [llength $missing] loaded drivers without full parasitics, first [lrange $missing 0 4]"
  }
  puts "$check: ${level}_$corner.spef read, $spef_nets nets in the file, every loaded driver of the $net_count nets annotated,\
    $unloaded drivers of no load without parasitics"
}
puts "$check: PASS"
