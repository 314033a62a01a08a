# Stand-alone hand-off constraints

set level $::env(RXSS_LEVEL)
set mode $::env(RXSS_MODE)
set corner $::env(RXSS_CORNER)
set out [file normalize $::env(RXSS_OUT)]
set name ${level}_${mode}_$corner
set check "handoff_sdc: $name"
source $::env(RXSS_ROOT)/scripts/handoff_timing.tcl
puts "$check: reading [file tail $::env(RXSS_ODB)] and [file tail $::env(RXSS_SPEF)]"
read_level $level $corner $out

# Hold the clock gates' test enables at 0 in shift, ahead of the constraints, as the flat timing does.
# OpenSTA passes no rising edge through an ICG of the stock ASAP7 library whose test enable is held at 1,
# which would leave the registers behind it out of the mean clock arrival. Sign-off reads a copy of the
# library without that condition. The case analysis is written into the stand-alone file, so it times alike there.
if {$mode eq "shift"} {
  set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  if {[llength $gate_enables]} {
    suppress_message STA 1521
    set_case_analysis 0 $gate_enables
  }
  puts "$check: [llength $gate_enables] clock gate test enables held at 0"
}

# Read the mode's constraints as sign-off does, from the project root with the tree built
unset -nocomplain ::env(RXSS_FLOW_SDC)
set ::clock_tree_built 1
set constraints constraints/${level}_$mode.sdc
cd $::env(RXSS_ROOT)
uplevel #0 [list source $constraints]
settle_constraints

# Record the figures of the original constraints for the read-back
set figures [timing_figures]
set handle [open $out/work/$name.figures w]
dict for {key value} $figures {
  puts $handle "$key\t$value"
}
close $handle
puts "$check: original constraints, setup [dict get $figures setup] ps, hold [dict get $figures hold] ps, [dict size $figures] figures kept"

# Write the constraints as the timer holds them
write_sdc -no_timestamp -digits 6 $out/work/$name.written.sdc
set handle [open $out/work/$name.written.sdc]
set written [split [read $handle] \n]
close $handle

# Replace each reference pin by its clock arrival at this corner.
# A -max delay takes the late arrival and a -min delay the early one, as the timer does with the pin.
# The arrival delays an input's data and an output's required time alike, so it is subtracted from an output delay.
set pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
set arrivals {}
set lines {}
set replaced 0
foreach line $written {
  if {![regexp $pattern $line -> command delay options pin_name objects]} {
    if {[regexp {reference_pin|^\s*source\s} $line]} {
      fail_run "write_sdc line not understood: $line"
    }
    lappend lines $line
    continue
  }
  if {[regexp -- {-clock_fall} $options] || ![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock_name]} {
    fail_run "no rising clock in: $line"
  }
  set side [expr {[regexp -- {-max( |$)} $options] ? "max" : ([regexp -- {-min( |$)} $options] ? "min" : "")}]
  if {$side eq ""} {
    fail_run "neither -max nor -min in: $line"
  }
  set pin [get_pins $pin_name]
  set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$pin_clocks ne [list $clock_name]} {
    fail_run "reference pin $pin_name is reached by {$pin_clocks}, not by $clock_name alone"
  }
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    fail_run "no $side arrival at reference pin $pin_name"
  }
  dict set arrivals $pin_name $side $arrival
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  lappend lines "$command [format %.6f [expr {$delay + $sign * $arrival}]] $options $objects"
  incr replaced
}
if {$replaced == 0} {
  fail_run "no delay with a reference pin in the written constraints"
}

# Compare each reference pin and its mean arrival with those of the sign-off run
set facts $::env(RXSS_SIGNOFF_FACTS)
if {![file exists $facts]} {
  fail_run "missing sign-off timing facts $facts"
}
set signoff_references {}
set handle [open $facts]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    dict set signoff_references [lindex $fields 2] [expr {[lindex $fields 3] * 1000.0}]
  }
}
close $handle
if {[lsort [dict keys $signoff_references]] ne [lsort [dict keys $arrivals]]} {
  fail_run "reference pins {[dict keys $arrivals]} differ from sign-off's {[dict keys $signoff_references]} in $facts"
}
dict for {pin_name sides} $arrivals {
  set mean [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
  set signoff_mean [dict get $signoff_references $pin_name]
  if {abs($mean - $signoff_mean) > 0.05} {
    fail_run "mean arrival at $pin_name is [format %.3f $mean] ps, sign-off's [format %.3f $signoff_mean] ps"
  }
  puts "$check: $pin_name mean arrival [format %.3f $mean] ps, as in sign-off"
}

# Write the file with a header that names its source and the database
set odb_sha256 [lindex [exec sha256sum $::env(RXSS_ODB)] 0]
set spef_sha256 [lindex [exec sha256sum $::env(RXSS_SPEF)] 0]
set handle [open $out/$name.sdc w]
puts $handle "# $level $mode mode, $corner corner ([dict get {slow SS fast FF} $corner])"
puts $handle "# Generated by scripts/handoff_sdc.tcl from $constraints. It sources no file and needs no procedure of its own."
puts $handle "# Port delays that counted from a register clock pin hold that pin's clock arrival at this corner, added to an"
puts $handle "# input delay and subtracted from an output delay, late for -max and early for -min, timed on $::env(RXSS_ODB) (sha256 $odb_sha256)"
puts $handle "# with $::env(RXSS_SPEF) (sha256 $spef_sha256), and found as in $facts:"
dict for {pin_name sides} $arrivals {
  set text "#   $pin_name"
  dict for {side arrival} $sides {
    append text ", $side [format %.3f $arrival] ps"
  }
  puts $handle $text
}
if {$mode eq "shift" && [llength $gate_enables]} {
  puts $handle "# The clock gates' test enables are held at 0, so that OpenSTA passes both clock edges through the ICGs."
}
puts $handle "set_units -time ps -capacitance fF"
puts -nonewline $handle [join $lines \n]
close $handle
puts "$check: $name.sdc written, $replaced port delays referred to [dict size $arrivals] clock pins made numbers"
