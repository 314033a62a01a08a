# Hand-off timing sessions

proc fail_run {message} {
  puts "$::check: FAIL, $message"
  exit 1
}

# Load one level at one corner, with the partition's hand-off Liberty below the top
proc read_level {level corner views} {
  source $::env(RXSS_ROOT)/scripts/asap7_corner.tcl
  read_asap7_corner [dict get {slow SS fast FF} $corner]
  if {$level eq "rxss_top"} {
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
    read_liberty $views/rxss_chain_$corner.lib
  }
  read_db $::env(RXSS_ODB)
  read_spef $::env(RXSS_SPEF)
}

# Time the constraints as sign-off does: propagated clocks, asynchronous and gating checks, and the
# parasitics read again, because a net reduced while the constraints asked for an arrival keeps its old load.
proc settle_constraints {} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $::env(RXSS_SPEF)
}

proc format_time {value} {
  if {[string is double -strict $value]} {
    return [format %.4f $value]
  }
  return $value
}

# Collect the figures that the stand-alone constraints must reproduce, in ps:
# worst setup and hold slack, every input port's arrival and every output port's worst slack
proc timing_figures {} {
  set figures {}
  dict set figures setup [format_time [expr {[sta::worst_slack_cmd max] * 1e12}]]
  dict set figures hold [format_time [expr {[sta::worst_slack_cmd min] * 1e12}]]

  foreach port [all_inputs] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      dict set figures "input $name $property" [format_time [get_property $pin $property]]
    }
  }

  foreach side {max min} {
    set ends [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set key "output [get_full_name [get_property $end endpoint]] $side"
      set slack [get_property $end slack]
      if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
        dict set figures $key [format_time $slack]
      }
    }
  }
  return $figures
}
