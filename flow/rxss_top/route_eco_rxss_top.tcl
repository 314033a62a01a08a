# Route ECO steps of the top

# Balance the partitions' clock pins at the top by the threshold flavour of their taps
# The tree stage balances the pins on placement parasitics, and routed they spread again: in the
# release run from 285.4 ps (u_chain_3, u_chain_7) to 314.1 ps (u_chain_1) at SS, which put the first
# registers of both levels 111.6 ps before the last. LVT and RVT twins of a tap's SLVT buffer add
# delay in the same footprint, so no wire moves. Each quarter tap, then each partition's tap, takes the
# flavour that brings its pins nearest the latest pin without passing it by more than 3 ps. The ECO swaps
# them before it records the cells, so they count as no change to route, and before its first figures,
# whose reading of the constraints and parasitics afresh keeps the estimator consistent for the repair
# (EST-0104 otherwise).
proc partition_pin_arrivals {} {
  set arrivals {}
  foreach inst [get_cells -filter "ref_name == rxss_chain"] {
    dict set arrivals [get_full_name $inst] [get_property [get_pins [get_full_name $inst]/core_clk] arrival_max_rise]
  }
  return $arrivals
}
proc buffer_flavour {inst flavour} {
  set name [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] _ASAP7_75t_$flavour]
  $inst swapMaster [[ord::get_db] findMaster $name]
}
# Worst setup slack of the paths that start at the given partitions, in ps
proc launch_slack {partitions} {
  set worst ""
  foreach partition $partitions {
    foreach end [find_timing_paths -from [get_cells $partition] -path_delay max -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
proc balance_partition_taps {} {
  set before [partition_pin_arrivals]
  set target [tcl::mathfunc::max {*}[dict values $before]]
  # A later partition clock launches its outputs later, and scan_out[7] from u_chain_7 has only a
  # few ps at SS: a flavour is taken only while the setup slack from the partitions below stays at
  # its value before or at 5 ps, whichever is lower.
  set floor {}
  foreach partition [dict keys $before] {
    dict set floor $partition [expr {min(5.0, [launch_slack [list $partition]])}]
  }

  # First the quarter taps, each for the two partitions below it, then each partition's own tap
  set quarters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match core_clk_quarter_* [$inst getName]]} {
      lappend quarters [$inst getName]
    }
  }
  if {[llength $quarters] != 4} {
    error "eco: [llength $quarters] quarter clock taps, expected 4"
  }
  foreach quarter [lsort $quarters] {
    set inst [[ord::get_db_block] findInst $quarter]
    set below {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match core_clk_tap_* [[$iterm getInst] getName]]} {
        lappend below [string range [[$iterm getInst] getName] [string length core_clk_tap_] end]
      }
    }
    set best ""
    foreach flavour {SL L R} {
      buffer_flavour $inst $flavour
      set arrivals [partition_pin_arrivals]
      set values [lmap partition $below {dict get $arrivals $partition}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set kept [expr {[launch_slack $below] >= [tcl::mathfunc::min {*}[lmap partition $below {dict get $floor $partition}]]}]
      if {$flavour eq "SL" || ($kept && [tcl::mathfunc::max {*}$values] <= $target + 3.0 && $target - $mean < $target - [lindex $best 1])} {
        set best [list $flavour $mean]
      }
    }
    buffer_flavour $inst [lindex $best 0]
    puts [format "eco: clock quarter %-18s %-3s for %s" $quarter [lindex $best 0] [join $below ", "]]
  }
  foreach partition [lsort [dict keys $before]] {
    set tap [[ord::get_db_block] findInst core_clk_tap_$partition]
    if {$tap eq "NULL"} {
      error "eco: no clock tap core_clk_tap_$partition"
    }
    set best ""
    foreach flavour {SL L R} {
      buffer_flavour $tap $flavour
      set arrival [dict get [partition_pin_arrivals] $partition]
      set kept [expr {[launch_slack [list $partition]] >= [dict get $floor $partition]}]
      if {$flavour eq "SL" || ($kept && $arrival <= $target + 3.0 && abs($target - $arrival) < abs($target - [lindex $best 1]))} {
        set best [list $flavour $arrival]
      }
    }
    buffer_flavour $tap [lindex $best 0]
    puts [format "eco: clock pin %-10s %6.1f ps, tap %-3s %6.1f ps" $partition [dict get $before $partition] [lindex $best 0] [lindex $best 1]]
  }
}
# Buffer the partitions' first scan inputs next to their pins
# A partition's Liberty view gives scalar setup and hold at its input pins, written without an input slew,
# so the top reads the path to the pin as if the pin's edge were sharp. The scan_in[0] pins are fed from
# the west ports over up to 400 um, and in run 36 they had edges of 118 to 218 ps at SS. The partition's
# first hold buffer then took 97 ps where the view assumes 28 ps, and flat timing read scan_in[6] at
# -16.5 ps where the top read +53.0 ps. A buffer beside each such pin gives it a sharp edge and leaves
# the slow edge on a top cell, which the top times.
proc buffer_partition_scan_inputs {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [lsort [lmap cell [get_cells -filter "ref_name == rxss_chain"] {get_full_name $cell}]] {
    set pin [get_pins $inst/scan_in[0]]
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
      continue
    }
    set macro [$block findInst $inst]
    set box [[$macro findITerm scan_in[0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Place the buffer just outside the partition edge nearest the pin
    set outline [$macro getBBox]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set gap [expr {2 * $units}]
    set sides [list \
      [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $y] \
      [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $gap}] $y] \
      [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $gap}]] \
      [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance bx by
    set name ${inst}_scan_in_buffer
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list $pin] \
      -location [list [expr {double($bx) / $units}] [expr {double($by) / $units}]] \
      -buffer_name $name -net_name ${inst}_scan_in
    puts [format "eco: %s/scan_in\[0\] edge %.1f ps, buffer %s at (%.1f, %.1f) um" $inst $slew $name \
      [expr {double($bx) / $units}] [expr {double($by) / $units}]]
    incr count
  }
  puts "eco: $count partition scan inputs buffered at their pins"
}

# Margins on the top's ports and partition pins for flat timing
# The port delays count from the register nearest the mean clock arrival, which flat timing takes over
# both levels. In run 36 its reference for core_clk at SS arrived 8.4 ps later than the top's own
# (u_chain_7/u_correlator/component[0].nb6[0][10] against u_crossbar/stage_b_data[353]), which the func
# margin on scan_in covers with the rest of the view's error. The partition pins have no slew limit in the
# view, so the top read edges of up to 653 ps at SS on the ctl_* pins, which feed a BUFx2 inside, and the
# design-wide limit gives them the cells' own 320 ps. The shift margin on the register port stays from
# an earlier flat reading (-21.9 ps at SS into u_registers).
proc flat_margins {mode} {
  set_max_transition 320 [current_design]
  if {$mode eq "func"} {
    set_input_delay {*}$::core_edge -max 475 -add_delay [get_ports {scan_in[*]}]
  } else {
    set_input_delay {*}$::scan_edge -min -30 -add_delay [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
  }
}

# Steps that flow/route_eco.tcl calls
proc eco_before_figures {} {
  read_mode func $::routed_spef
  balance_partition_taps
  step_done "partition clock pins"
}

# Keep the scan input buffers through the repairs. In a later round the setup repair took one out again
# (UnbufferMove), and the incremental global route then stopped on the partition pin (GRT-0703).
proc eco_before_repair {} {
  buffer_partition_scan_inputs 60
  set buffers [get_cells -quiet *_scan_in_buffer]
  if {[llength $buffers]} {
    set_dont_touch $buffers
  }
}
