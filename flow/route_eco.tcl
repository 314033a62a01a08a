# Route ECO of a level (rxss_chain or rxss_top)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RXSS_ECO_INPUT) 5_route.sdc
set stage [file rootname $::env(RXSS_ECO_OUTPUT)]
set level $::env(DESIGN_NAME)
if {$level ni {rxss_chain rxss_top}} {
  error "eco: no ECO settings for $level"
}
# Hold margin of the func repair: the partition keeps the 10 ps of its flow, which covers flat timing at
# the top (hold inside a partition reads 4 to 6 ps worse there); the top has no level above it.
set func_hold_margin [dict get {rxss_chain 10 rxss_top 5} $level]
set block [ord::get_db_block]
set ::eco_clock [clock seconds]
set eco_start $::eco_clock
set ::eco_misses 0

proc step_done {label} {
  puts [format "eco: %-40s %5d s" $label [expr {[clock seconds] - $::eco_clock}]]
  set ::eco_clock [clock seconds]
}

# Extraction
# The routed parasitics come from a session of their own (route_eco_extract.tcl), because the extractor reorders
# the routed wires, which the detailed router then reads as broken. Only the final figures are extracted
# here, once the database is written.
proc extract_routed {spef} {
  source $::env(RXSS_FLOW)/route_eco_rc.tcl
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# Mode switch
# Sign-off reads each mode's constraints alone, so every switch clears the timer and reads them afresh:
# placement estimates for all nets, the extracted SPEF over them at both corners, then the SDC.
# Nets made since the extraction keep their estimate. The port delays measure the clock tree, so
# the clocks are taken as built, and RXSS_FLOW_SDC is dropped so that scan_en is held as in sign-off.
unset -nocomplain ::env(RXSS_FLOW_SDC)
proc read_mode {mode spef {margins 1}} {
  sta::clear_sta
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1

  # The sign-off helper refuses a second input delay with a reference pin on a port, and its
  # record of them outlives clear_sta, although the earlier delays are gone with the timer.
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  uplevel #0 [list source $::env(RXSS_ROOT)/constraints/${::level}_$mode.sdc]
  set ::eco_mode $mode
  if {$::level eq "rxss_top" && $margins} {
    flat_margins $mode
  }
}

# Margins on the top's ports for flat timing
# The port delays count from the register nearest the mean clock arrival. At the top alone that mean is
# the top's registers'; in flat timing it takes in the partitions' 80,000 registers, so the reference moves
# and the flat check read what the top passed (release run): func setup from scan_in[7] -7.2 ps at SS
# (top +2.7 ps), and shift hold from the register port into u_registers -21.9 ps at SS (top met). The
# repair here asks for that much more on those ports, with a few ps to spare, by a second, tighter delay.
proc flat_margins {mode} {
  if {$mode eq "func"} {
    set_input_delay {*}$::core_edge -max 465 -add_delay [get_ports {scan_in[*]}]
  } else {
    set_input_delay {*}$::scan_edge -min -30 -add_delay [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
  }
}

# Print setup and hold per corner, and the electrical limits
proc path_ends {scene side slack_max count} {
  sta::find_path_ends "NULL" {} "NULL" 0 [sta::find_scenes $scene] $side $count 1 1 0 -1e30 $slack_max \
    0 {} [expr {$side eq "max"}] [expr {$side eq "min"}] 0 0 0 0
}
proc timing_summary {label} {
  foreach scene {slow fast} corner {SS FF} {
    foreach side {max min} check {setup hold} {
      set worst ""
      set worst_pin ""
      foreach end [path_ends $scene $side 1e30 1] {
        if {$worst eq "" || [$end slack] < $worst} {
          set worst [$end slack]
          set worst_pin [get_full_name [[$end path] pin]]
        }
      }
      set failing [llength [path_ends $scene $side 0.0 1000000]]
      incr ::eco_misses $failing
      puts [format "eco: %-6s %-5s %s %-5s worst %7.1f ps, %4d endpoints failing%s" \
        $label $::eco_mode $corner $check [expr {$worst * 1e12}] $failing [expr {$failing ? ", worst at $worst_pin" : ""}]]
    }
  }
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  incr ::eco_misses [expr {$slews + $caps}]
  puts [format "eco: %-6s %-5s max slew %d pins, max capacitance %d pins over the Liberty limits" \
    $label $::eco_mode $slews $caps]
}

set routed_spef $::env(OBJECTS_DIR)/${stage}_routed.spef
if {![file exists $routed_spef]} {
  error "eco: no extraction at $routed_spef"
}

# Start the incremental route ahead of any timing, so that the parasitics that each mode reads stay
# consistent with it (starting it after them stopped repair_design in a second round with EST-0104)
remove_fillers
global_route -start_incremental

# Balance the partitions' clock pins at the top by the threshold flavour of their taps
# The tree stage balances the pins on placement parasitics, and routed they spread again: in the
# release run from 285.4 ps (u_chain_3, u_chain_7) to 314.1 ps (u_chain_1) at SS, which put the first
# registers of both levels 111.6 ps before the last. LVT and RVT twins of a tap's SLVT buffer add
# delay in the same footprint, so no wire moves. Each quarter tap, then each partition's tap, takes the
# flavour that brings its pins nearest the latest pin without passing it by more than 3 ps. The swaps come before the record of cells
# below, so they count as no change to route, and before the figures, whose reading of the constraints
# and parasitics afresh keeps the estimator consistent for the repair (EST-0104 otherwise).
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
if {$level eq "rxss_top"} {
  read_mode func $routed_spef
  balance_partition_taps
  step_done "partition clock pins"
}

# Figures before
read_mode shift $routed_spef
timing_summary before
step_done "shift timing"
read_mode func $routed_spef
timing_summary before
step_done "func timing"


# Record cells and pins before the edits
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}
proc signal_net {net} {
  expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}
}
set pins_before {}
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
step_done "record"

# Find new and resized cells
proc changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters_before $name] || [dict get $::masters_before $name] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }
  return $changed
}

# Signal nets of the cells in the same row within a margin of a changed cell, clock nets aside
# The detailed router keeps the wires of untouched nets, and a pin next to a new cell can then be left
# without an access point: the partition's first ECO stopped in its second pass with DRT-1231 on the SE
# pin of a flop beside a new hold buffer. Those nets are routed again with the changed ones.
proc neighbour_nets {changed margin} {
  set rows {}
  dict for {name inst} $changed {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach span [dict get $rows [$box yMin]] {
      lassign $span low high
      if {[$box xMax] >= $low && [$box xMin] <= $high} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [signal_net $net] && [$net getSigType] ne "CLOCK"} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  return $nets
}

# Destroy the wires of nets whose pins changed or moved, and of the given others
# Their old wires would give a stale extraction, and the router must draw them again anyway.
proc destroy_touched_wires {{others {}}} {
  set touched $others
  dict for {name inst} [changed_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [signal_net $net]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![signal_net $net]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [dict size $touched] nets with changed or moved pins, $destroyed wires destroyed"
  return [dict keys $touched]
}

# Repair slew, capacitance, setup and hold in func
# A slew and capacitance margin of 15% covers the corner of sign-off that the session does not load (TT).
repair_design -slew_margin 15 -cap_margin 15 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $func_hold_margin -setup_margin 10 -verbose
timing_summary repair
step_done "func repair"

# Find the nets of func paths within 150 ps of their limit at SS
# Shift asks for hold delay on some paths that func times against its period (at the top res_ready, whose port
# is timed from the mean scan_clk arrival in shift and has 450 ps of its period used outside in func), and a
# shift repair that sees only its own mode breaks func there (run 34: -58.3 ps). Those nets are left alone
# in shift, and what that leaves stays reported.
set func_critical {}
foreach end [find_timing_paths -path_delay max -slack_max 150 -group_path_count 100000 -endpoint_path_count 10] {
  foreach point [get_property $end points] {
    set net [[get_property $point pin] net]
    if {$net ne "NULL"} {
      dict set func_critical [get_full_name $net] 1
    }
  }
}
puts "eco: [dict size $func_critical] nets on func paths within 150 ps at SS are left alone in shift"

# Repair shift hold
# The nets changed so far lose their wires and are left out of the extraction that shift reads,
# so that they keep placement estimates instead of parasitics of an old connection.
# At the top, the cfg registers and the core registers share scan_clk in shift through trees of different make,
# and the cfg delay chain grows more from FF to SS than the spine does. Misses therefore fall on core-to-cfg
# steps at SS and on cfg-to-core steps at FF, so no length of the chain meets both, and hold buffers do.
set touched [destroy_touched_wires]
set touched_list $::env(OBJECTS_DIR)/${stage}_touched.txt
set stream [open $touched_list w]
puts $stream [join $touched "\n"]
close $stream
set switch_spef $::env(OBJECTS_DIR)/${stage}_switch.spef
exec python3 $::env(RXSS_ROOT)/scripts/spef_drop_nets.py $routed_spef $touched_list $switch_spef >@ stdout
read_mode shift $switch_spef
timing_summary switch
set protected [get_nets [dict keys $func_critical]]
set_dont_touch $protected
repair_timing -hold -hold_margin 10 -verbose
unset_dont_touch $protected
timing_summary repair
step_done "shift hold repair"

# Legalize the new and resized cells only
# Every other placed cell is locked, so that the detailed placer moves no routed cell.
set changed [changed_cells]
set added 0
dict for {name inst} $changed {
  if {![dict exists $masters_before $name]} {
    incr added
  }
}
puts "eco: [dict size $changed] cells new or resized, $added of them new"
if {[dict size $changed] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A new cell that abuts a routed one can leave one of its pins without an access point (DRT-1231:
  # the partition's first ECO stopped twice on the SE pin of u_correlator/component[0].nb4_line[137]),
  # so the new and resized cells keep a site free on each side.
  set padded [get_cells [dict keys $changed]]
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $padded -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  step_done "legalization"

  # Route the changed nets and their neighbours globally
  set neighbours [neighbour_nets $changed [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]]
  puts "eco: [dict size $neighbours] nets of cells within 2 um of a changed cell are routed again"
  destroy_touched_wires $neighbours
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${stage}.rpt
  step_done "incremental global route"

  # Route
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set route_report $::env(REPORTS_DIR)/${stage}_drc.rpt
  file delete $route_report
  # A pin left without an access point stops the router (DRT-1231), on a net that the ECO did not touch:
  # the partition's ECO stopped in its second pass on the SE pin of u_correlator/component[0].nb4_line[137],
  # whose scan enable net kept its pins, with and without the neighbours and the padding above. The retry
  # then routes every signal net again from a new global route, as the flow's own route did on the same cells.
  # The partition took that path in each of three ECO runs, so it goes there at once.
  set message "DRT-1231 in every earlier ECO of the partition"
  if {$level eq "rxss_chain" || [catch {detailed_route -output_drc $route_report -output_maze $::env(RESULTS_DIR)/maze_${stage}.log -verbose 1 {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set destroyed 0
    foreach net [$block getNets] {
      if {[signal_net $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "eco: detailed route stopped ($message); every signal net routed again, $destroyed wires destroyed"
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_${stage}_full.rpt
    file delete $route_report
    detailed_route -output_drc $route_report -output_maze $::env(RESULTS_DIR)/maze_${stage}.log -verbose 1 {*}$route_args
  }

  # Count what the router left, from its report
  set violations 0
  if {[file exists $route_report]} {
    set stream [open $route_report]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
  }
  puts "eco: detailed route left $violations violations"
  step_done "detailed route"
} else {
  global_route -end_incremental
  puts "eco: nothing to route"
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$::env(RXSS_ECO_OUTPUT)
step_done "fill and write"

# Figures after, on a new extraction
set final_spef $::env(OBJECTS_DIR)/${stage}.spef
extract_routed $final_spef
set ::eco_misses 0
# Against the sign-off constraints alone, without the flat margins
read_mode func $final_spef 0
timing_summary after
read_mode shift $final_spef 0
timing_summary after
step_done "final timing"
# The Makefile runs a further round only while misses remain
puts "eco: $::eco_misses misses left"
puts [format "eco: done in %.1f min" [expr {([clock seconds] - $eco_start) / 60.0}]]
