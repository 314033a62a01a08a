# SLVT share of standard cells

set limit_pct 32.0
set level $::env(RXSS_LEVEL)
set misses 0

proc fail_run {message} {
  puts "slvt_share: FAIL, $message"
  exit 1
}

# Count the cells of a database or a gate netlist by threshold.
# Physical-only cells (taps, fillers, decaps) and macros are left out of both counts.
proc count_cells {path} {
  if {![file exists $path]} {
    fail_run "no file $path"
  }
  set masters {}
  if {[file extension $path] eq ".odb"} {
    # Each file gets its own database, so that the partition and the top can be read in one session.
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    foreach inst [[[$db getChip] getBlock] getInsts] {
      lappend masters [[$inst getMaster] getName]
    }
  } elseif {[file extension $path] eq ".v"} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set masters [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s} $text]
    set masters [lmap {match name} $masters {set name}]
  } else {
    fail_run "$path is neither a database nor a netlist"
  }

  set slvt 0
  set total 0
  foreach master $masters {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr total
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  if {$total == 0} {
    fail_run "no standard cells in $path"
  }
  return [list $slvt $total]
}

proc judge {name slvt total} {
  upvar #0 misses misses limit_pct limit_pct
  set share [expr {100.0 * $slvt / $total}]
  set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} {
    incr misses
  }
  puts [format "%-4s  %-28s %8d SLVT of %8d cells  %5.1f%%  limit %.0f%%" $verdict $name $slvt $total $share $limit_pct]
}

# Partition
if {![info exists ::env(RXSS_CHAIN)]} {
  fail_run "RXSS_CHAIN names no partition database or netlist"
}
puts "slvt_share: partition from $::env(RXSS_CHAIN)"
lassign [count_cells $::env(RXSS_CHAIN)] chain_slvt chain_total
judge rxss_chain $chain_slvt $chain_total

# Top's own cells, then the whole design with eight partitions
if {$level eq "rxss_top"} {
  if {![info exists ::env(RXSS_TOP)]} {
    fail_run "RXSS_TOP names no top database or netlist"
  }
  puts "slvt_share: top from $::env(RXSS_TOP)"
  lassign [count_cells $::env(RXSS_TOP)] top_slvt top_total
  judge "rxss_top, own cells" $top_slvt $top_total
  judge "whole design, 8 partitions" [expr {8 * $chain_slvt + $top_slvt}] [expr {8 * $chain_total + $top_total}]
}

if {$misses} {
  puts "slvt_share: FAIL, $misses over the limit"
  exit 1
}
puts "slvt_share: PASS"
