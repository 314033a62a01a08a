# Hand-off views of one level

source $::env(RXSS_ROOT)/scripts/asap7_corner.tcl
source $::env(RXSS_ROOT)/scripts/level_views.tcl

set level $::env(RXSS_LEVEL)
set corner $::env(RXSS_CORNER)
set out $::env(RXSS_OUT)
puts "handoff: $level, $corner corner"

# Load one corner's libraries only, as for the partition's views.
# The top also needs the banks' typical view and this hand-off's partition view of the same corner.
read_asap7_corner [dict get {slow SS fast FF} $corner]
if {$level eq "rxss_top"} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
  read_liberty $out/rxss_chain_$corner.lib
}

# Write the top's Liberty from the final database and the sign-off parasitics.
# The partition's Liberty and abstract come from its own views script, so its session writes the netlist alone.
if {$level eq "rxss_top"} {
  write_timing_view $level $corner $::env(RXSS_ODB) $::env(RXSS_SPEF) $out/${level}_$corner.lib
  puts "handoff: ${level}_$corner.lib written with [file tail $::env(RXSS_SPEF)]"
} else {
  read_db $::env(RXSS_ODB)
}
if {$corner ne "slow"} {
  exit
}

# Write the netlist without physical-only cells (taps, fill, decaps), which have no Liberty view
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/$level.v
puts "handoff: $level.v written without the [llength $physical_only] physical-only masters (fill, taps, decaps)"
if {$level ne "rxss_top"} {
  exit
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  file delete $path
  return $text
}

proc layer_obstructions {obstructions layer} {
  if {![regexp "\n    LAYER $layer ;\n((?:     RECT \[^\n\]*\n)+)(?=    LAYER|  END)" $obstructions -> rectangles]} {
    error "handoff: no $layer obstructions in the top's abstract"
  }
  return $rectangles
}

# Write the top's abstract with M1 to M7 blocked whole and M8 and M9 as drawn.
# The top routes on M1 to M7, and M8 and M9 carry its supply straps, so the chip's own
# routes can find the free tracks between them. The supply pins are the M9 straps.
write_abstract_lef -bloat_occupied_layers $out/rxss_top.lef.blocked
write_abstract_lef $out/rxss_top.lef.drawn
set blocked [read_text $out/rxss_top.lef.blocked]
set drawn [read_text $out/rxss_top.lef.drawn]
set split [string first "\n  OBS\n" $blocked]
set obstructions [string range $blocked $split end]
set drawn_obstructions [string range $drawn [string first "\n  OBS\n" $drawn] end]
foreach layer {M8 M9} {
  set blocked_rectangles [layer_obstructions $obstructions $layer]
  set drawn_rectangles [layer_obstructions $drawn_obstructions $layer]
  set obstructions [string map [list "    LAYER $layer ;\n$blocked_rectangles" "    LAYER $layer ;\n$drawn_rectangles"] $obstructions]
  puts "handoff: rxss_top.lef $layer as drawn, [regexp -all {RECT} $drawn_rectangles] obstructions"
}
set handle [open $out/rxss_top.lef w]
puts -nonewline $handle [string range $blocked 0 $split-1]$obstructions
close $handle
puts "handoff: rxss_top.lef written"
