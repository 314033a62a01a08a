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

# Setup slack at SS in func below which a net is left alone in the shift hold repair, in ps
set func_protect_slack 150
set setup_repair_options {}

# Steps of the level's own, which may also change the settings above
set level_steps $::env(RXSS_FLOW)/$level/route_eco_$level.tcl
if {[file exists $level_steps]} {
  source $level_steps
}
proc level_step {name} {
  if {[info procs ::$name] ne ""} {
    ::$name
  }
}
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

level_step eco_before_figures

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
level_step eco_before_repair
repair_design -slew_margin 15 -cap_margin 15 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 {*}$setup_repair_options -verbose
repair_timing -hold -hold_margin $func_hold_margin -setup_margin 10 -verbose
timing_summary repair
step_done "func repair"

# Find the nets of func paths within 150 ps of their limit at SS
# Shift asks for hold delay on some paths that func times against its period (at the top res_ready, whose port
# is timed from the mean scan_clk arrival in shift and has 450 ps of its period used outside in func), and a
# shift repair that sees only its own mode breaks func there (run 34: -58.3 ps). Those nets are left alone
# in shift, and what that leaves stays reported.
set func_critical {}
foreach end [find_timing_paths -path_delay max -slack_max $func_protect_slack -group_path_count 100000 -endpoint_path_count 10] {
  foreach point [get_property $end points] {
    set net [[get_property $point pin] net]
    if {$net ne "NULL"} {
      dict set func_critical [get_full_name $net] 1
    }
  }
}
puts "eco: [dict size $func_critical] nets on func paths within $func_protect_slack ps at SS are left alone in shift"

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
level_step eco_after_shift_repair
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
# A level's own step on the routed cells, which changes no wire and writes the database again if it changes any
level_step eco_after_route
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
