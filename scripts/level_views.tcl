# Timing view of a hardened level

# Write one corner's Liberty of a level from its final database and parasitics.
# The functional constraints are read without their input driving cell, because write_timing_model
# would count that cell into every arc from a port (25 ps on the clock pin), so that the level above
# would read hold at the boundary better than it is.
proc write_timing_view {level corner odb spef lib} {
  read_db $odb
  read_spef $spef

  # Read the constraints as sign-off does, with the tree built
  unset -nocomplain ::env(RXSS_FLOW_SDC)
  proc ::set_driving_cell {args} {}
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(RXSS_ROOT)/constraints/${level}_func.sdc]
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${level}_$corner $lib
  # The core_clk registers and their mean arrival, read with the derates as the port delays are
  set ::view_core_clk [::clock_arrival::measure core_clk]
  add_check_derates $lib
}

# Fold the constraints' derates into the view's setup and hold checks
# write_timing_model times the level without its set_timing_derate, and the level above derates the
# view's delay arcs but not its checks, so a check at an input pin read the inner data and clock paths
# underated: at rxss_chain/scan_in[0] at SS its setup was 20.0 ps where flat timing of both levels read
# 36.0 ps (206.4 ps of data against 185.9 ps of clock). Each input pin's setup and hold checks are
# raised by what the derates take from the worst path from that pin to each capture clock, read here
# with the derates and then without them.
proc add_check_derates {lib} {
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin_error port $port]]} {
      lappend inputs $port
    }
  }
  set derated [check_slacks $inputs]
  unset_timing_derate
  set underated [check_slacks $inputs]

  # {pin {setup|hold {related pin {rise|fall offset}}}}, in the session's time unit
  set offsets {}
  set raised 0
  dict for {key slack} $derated {
    if {![dict exists $underated $key]} {
      error "views: no underated path for $key"
    }
    set offset [expr {[dict get $underated $key] - $slack}]
    if {$offset < 0.0} {
      set offset 0.0
    }
    dict set offsets {*}$key $offset
    incr raised
  }
  rewrite_checks $lib $offsets
  puts [format "views: %d input checks raised by the derates" $raised]
}

# {{pin setup|hold related rise|fall} slack} of the worst path from each input to each capture clock,
# counted from the input pin
proc check_slacks {inputs} {
  set found {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
          # Paths to output ports are delay arcs of the view, which the level above derates itself
          if {[[get_property $end endpoint] is_top_level_port]} {
            continue
          }
          set clock [get_property $end endpoint_clock]
          if {$clock eq "" || $clock eq "NULL"} {
            continue
          }
          set related [get_full_name [lindex [get_property $clock sources] 0]]
          # The slack less the input's own arrival, so that neither the port delay nor the derated
          # arrival of its reference register counts, as neither does in the view
          set start [get_property [lindex [get_property $end points] 0] arrival]
          set slack [expr {$side eq "max" ? [get_property $end slack] + $start : [get_property $end slack] - $start}]
          set key [list $name $check $related $edge]
          if {![dict exists $found $key] || $slack < [dict get $found $key]} {
            dict set found $key $slack
          }
        }
      }
    }
  }
  return $found
}

# Add the offsets to the constraint tables of the Liberty file, in its own time unit
proc rewrite_checks {lib offsets} {
  set handle [open $lib]
  set lines [split [read $handle] \n]
  close $handle
  set unit ""
  foreach line $lines {
    if {[regexp {time_unit\s*:\s*"?1(ps|ns)"?} $line -> unit]} {
      break
    }
  }
  if {$unit eq ""} {
    error "views: no time_unit in $lib"
  }
  set scale [expr {$unit eq "ns" ? 1e9 : 1e12}]
  set pin ""
  set related ""
  set type ""
  set table ""
  set changed 0
  set missing {}
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(setup|hold)_(rising|falling)"?\s*;} $line -> check]} {
      set type $check
    } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(} $line -> edge]} {
      set table $edge
    } elseif {$table ne "" && [regexp {^(\s*values\s*\()(.*)(\)\s*;.*)$} $line -> head body tail]} {
      if {$type ne "" && ![dict exists $offsets $pin $type $related $table]} {
        lappend missing "$pin $type $related $table"
      } elseif {$type ne ""} {
        set offset [expr {[sta::time_ui_sta [dict get $offsets $pin $type $related $table]] * $scale}]
        set body [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $body "\[format %.5f \[expr {&+$offset}\]\]"]
        set line $head[subst -novariables -nobackslashes $body]$tail
        incr changed
      }
      set table ""
    } elseif {$table ne "" && [regexp {^\s*values\s*\(} $line]} {
      error "views: a constraint table over several lines in $lib, which this rewrite does not read: $line"
    }
    lappend out $line
  }
  set handle [open $lib w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts "views: $changed constraint tables of [file tail $lib] rewritten"
  # A check that the level's own constraints do not time (a false hold path) has no path to derate
  if {[llength $missing] > 0} {
    puts "views: [llength $missing] constraint tables left as written, with no timed path at the level: [join $missing {; }]"
  }
}
