# Partition abstract for the top

proc top_lef_obstructions {text layer} {
  set obstructions [string range $text [string first "\n  OBS\n" $text] end]
  if {![regexp "\n    LAYER $layer ;\n((?:     RECT \[^\n\]*\n)+)(?=    LAYER|  END)" $obstructions -> rectangles]} {
    error "views: no $layer obstructions"
  }
  return $rectangles
}

proc top_lef_read {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  file delete $path
  return $text
}

# Write the abstract with M1 to M5 blocked whole, M6 as drawn, and M5 as drawn in the band along
# the spine edge. M6 holds little more than the supply straps, and the top needs its free tracks over
# the partitions for horizontal routes. The spine-edge pins are M5 shapes at the edge, and with M5
# blocked over them and a top M7 strap above, the global router finds no vertical track into their cells.
proc write_top_lef {path} {
  set block [ord::get_db_block]
  set band [expr {([[$block getCoreArea] yMin] - [[$block getDieArea] yMin]) / 1000.0}]

  write_abstract_lef -bloat_occupied_layers $path.blocked
  write_abstract_lef $path.drawn
  set blocked [top_lef_read $path.blocked]
  set drawn [top_lef_read $path.drawn]

  # Cut the band out of the blocked M5 and add what is drawn there
  set blocked_m5 [top_lef_obstructions $blocked M5]
  set band_m5 ""
  foreach line [split [string trimright $blocked_m5 "\n"] "\n"] {
    lassign [regexp -inline -all {[-0-9.]+} $line] x1 y1 x2 y2
    if {$y2 <= $band} {
      continue
    }
    append band_m5 [format "     RECT  %s %s %s %s ;\n" $x1 [expr {max($y1, $band)}] $x2 $y2]
  }
  set drawn_count 0
  foreach line [split [string trimright [top_lef_obstructions $drawn M5] "\n"] "\n"] {
    lassign [regexp -inline -all {[-0-9.]+} $line] x1 y1 x2 y2
    if {$y1 < $band} {
      append band_m5 [format "     RECT  %s %s %s %s ;\n" $x1 $y1 $x2 [expr {min($y2, $band)}]]
      incr drawn_count
    }
  }

  set split [string first "\n  OBS\n" $blocked]
  set merged [string range $blocked $split end]
  set merged [string map [list "    LAYER M6 ;\n[top_lef_obstructions $blocked M6]" "    LAYER M6 ;\n[top_lef_obstructions $drawn M6]"] $merged]
  set merged [string map [list "    LAYER M5 ;\n$blocked_m5" "    LAYER M5 ;\n$band_m5"] $merged]
  set handle [open $path w]
  puts -nonewline $handle "[string range $blocked 0 $split-1]$merged"
  close $handle
  puts [format "views: [file tail $path] written, M5 as drawn in the %.2f um spine band (%d shapes)" $band $drawn_count]
}
