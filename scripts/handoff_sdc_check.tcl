# Stand-alone constraints read-back

set level $::env(RXSS_LEVEL)
set mode $::env(RXSS_MODE)
set corner $::env(RXSS_CORNER)
set views [file normalize $::env(RXSS_VIEWS)]
set name ${level}_${mode}_$corner
set check "handoff_sdc_check: $name"
set tolerance 0.05
source $::env(RXSS_ROOT)/scripts/handoff_timing.tcl

# Check the file for anything that needs the installed sign-off
set sdc $views/$name.sdc
if {![file exists $sdc] || [file size $sdc] == 0} {
  fail_run "missing $sdc"
}
set handle [open $sdc]
set text [read $handle]
close $handle
foreach {pattern word} {{^\s*source\s} source {^[^#]*at_mean_arrival} at_mean_arrival {^[^#]*mean_clock_arrival} mean_clock_arrival
    {^[^#]*-reference_pin} -reference_pin {^[^#]*/opt/signoff} /opt/signoff} {
  if {[regexp -line -- $pattern $text]} {
    fail_run "$name.sdc still holds $word"
  }
}
puts "$check: $name.sdc holds no source, reference pin or sign-off procedure"

# Read it with nothing sourced
read_level $level $corner $views
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  fail_run "the sign-off constraint procedures are loaded"
}
read_sdc $sdc
settle_constraints
set figures [timing_figures]
puts "$check: stand-alone constraints, setup [dict get $figures setup] ps, hold [dict get $figures hold] ps"

# Compare with the figures of the original constraints
set reference_path $views/work/$name.figures
if {![file exists $reference_path]} {
  fail_run "missing $reference_path"
}
set reference {}
set handle [open $reference_path]
foreach line [split [string trimright [read $handle] \n] \n] {
  lassign [split $line \t] key value
  dict set reference $key $value
}
close $handle
if {[lsort [dict keys $reference]] ne [lsort [dict keys $figures]]} {
  fail_run "the stand-alone constraints time other ports than the original ([dict size $figures] figures against [dict size $reference])"
}
set misses 0
dict for {key original} $reference {
  set standalone [dict get $figures $key]
  if {[string is double -strict $original] && [string is double -strict $standalone]
      && abs($original) < 1e30 && abs($standalone) < 1e30} {
    set equal [expr {abs($original - $standalone) <= $tolerance}]
  } else {
    set equal [expr {$original eq $standalone}]
  }
  if {!$equal} {
    incr misses
    if {$misses <= 10} {
      puts "$check: $key, original $original ps, stand-alone $standalone ps"
    }
  }
}
if {$misses} {
  fail_run "$misses of [dict size $reference] figures differ by more than $tolerance ps"
}
puts "$check: [dict size $reference] figures within $tolerance ps of the original constraints, PASS"
