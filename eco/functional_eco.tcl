# Functional ECO on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RXSS_ECO_INPUT) $::env(RXSS_ECO_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_start [clock seconds]
set ::step_clock $eco_start

proc step_done {label} {
  puts [format "functional_eco: %-36s %5d s" $label [expr {[clock seconds] - $::step_clock}]]
  set ::step_clock [clock seconds]
}

proc signal_net {net} {
  expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}
}

# Read the cone
set gates {}
set gate_pins {}
set boundaries {}
set registers {}
set stream [open $::env(RXSS_ECO_CONE)]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    gate {dict set gates [lindex $fields 1] [lindex $fields 2]}
    pin {lappend gate_pins [lrange $fields 1 4]}
    boundary {dict set boundaries [lindex $fields 1] [lrange $fields 2 end]}
    register {lappend registers [lrange $fields 1 3]}
    default {error "functional_eco: unknown line in the cone: $line"}
  }
}
close $stream
puts "functional_eco: cone of [dict size $gates] gates, [dict size $boundaries] boundary nets, [llength $registers] register inputs"

# Start the incremental route before any edit, so that the router keeps the old guides
remove_fillers
global_route -start_incremental
step_done "start"

# Record every placed cell's location
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Name new objects by the patched netlist's name with eco_ ahead of the leaf
proc eco_name {name kind} {
  set slash [string last / $name]
  set stem [string range $name 0 $slash]eco_[string range $name [expr {$slash + 1}] end]
  set candidate $stem
  set count 0
  while {[expr {$kind eq "inst" ? [[ord::get_db_block] findInst $candidate] : [[ord::get_db_block] findNet $candidate]}] ne "NULL"} {
    set candidate ${stem}_[incr count]
  }
  return $candidate
}

# Find the database net of each boundary
# An input port reaches the logic through its port buffer, so the cone takes the buffer's output.
set net_map {}
set added {}
dict for {net edge} $boundaries {
  lassign $edge kind first second
  switch $kind {
    pin {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        error "functional_eco: boundary cell $first is not in the database"
      }
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "functional_eco: boundary pin $first/$second has no net in the database"
      }
      dict set net_map $net [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "functional_eco: port $first has no net in the database"
      }
      set port_net [$bterm getNet]
      set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set port_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      dict set net_map $net $port_net
    }
    constant {
      set master [$db findMaster [expr {$first ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set tie [odb::dbInst_create $block $master [eco_name $net inst]]
      set tie_net [odb::dbNet_create $block [eco_name $net net]]
      [$tie findITerm [expr {$first ? "H" : "L"}]] connect $tie_net
      dict set net_map $net $tie_net
      dict set added [$tie getName] $tie
    }
    default {
      error "functional_eco: boundary $net of kind $kind"
    }
  }
}

# Copy the cone's gates and nets
set copies {}
foreach {name master_name} $gates {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "functional_eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [eco_name $name inst]]
  dict set added [$inst getName] $inst
  dict set copies $name $inst
}
foreach pin $gate_pins {
  lassign $pin gate pin_name direction net
  if {![dict exists $net_map $net]} {
    dict set net_map $net [odb::dbNet_create $block [eco_name $net net]]
  }
  set iterm [[dict get $copies $gate] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "functional_eco: no pin $pin_name on $gate"
  }
  $iterm connect [dict get $net_map $net]
}

# Move the changed registers' inputs onto the new cone
set old_nets {}
foreach entry $registers {
  lassign $entry name pin_name net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "functional_eco: register $name is not in the database"
  }
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
  }
  $iterm connect [dict get $net_map $net]
}
puts "functional_eco: [dict size $added] cells added, [llength $registers] register inputs moved"
step_done "copy cone"

# Remove the gates that drive nothing
# Registers, macros, clock tree cells and cells on a clock net stay, even unloaded.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(ASYNC_)?(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    return 0
  }
  if {[$inst isDoNotTouch] || [regexp {^(clkbuf|clkload|core_clk_|lane_rclk|cfg_clk|scan_clk|cts)} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}
set removed {}
set lost_load {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  dict set lost_load $name 1
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {[llength $drivers] != 1 || ![removable [lindex $drivers 0]]} {
    continue
  }
  set inst [lindex $drivers 0]
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [signal_net $input]} {
      lappend inputs [$input getName]
    }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  dict unset lost_load $name
  lappend queue {*}$inputs
}
set stream [open $::env(RXSS_ECO_OUT)/cells_removed.txt w]
puts $stream [join $removed \n]
close $stream
puts "functional_eco: [llength $removed] cells removed, listed in $::env(RXSS_ECO_OUT)/cells_removed.txt"
step_done "remove dead gates"

# Place each new cell at the mean of its drivers and loads
# A new cell's input counts only its driver and its output only its loads, and new cells count at their last
# estimate, which starts at the mean of the changed registers.
set handles {}
dict for {name inst} $added {
  dict set handles $inst $name
}
set xs {}
set ys {}
foreach entry $registers {
  lassign [[$block findInst [lindex $entry 0]] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set start [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set estimate {}
dict for {name inst} $added {
  dict set estimate $name $start
}
proc pin_location {iterm} {
  set owner [$iterm getInst]
  if {[dict exists $::handles $owner]} {
    return [dict get $::estimate [dict get $::handles $owner]]
  }
  return [$owner getLocation]
}
for {set pass 0} {$pass < 8} {incr pass} {
  dict for {name inst} $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![signal_net $net]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} {
          continue
        }
        lassign [pin_location $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set estimate $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
dict for {name inst} $added {
  lassign [dict get $estimate $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the new cells only, every other cell locked
# A site is kept free on each side of a new cell, because a pin beside a routed one can be left without access (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set new_cells [lmap inst [dict values $added] {get_cells [$inst getName]}]
set_placement_padding -instances $new_cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $new_cells -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Check that no other cell moved, and how far the new ones went from their estimate
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr moved
  }
}
set farthest 0
dict for {name inst} $added {
  lassign [dict get $estimate $name] x y
  lassign [$inst getLocation] px py
  set farthest [expr {max($farthest, abs($px - $x) + abs($py - $y))}]
}
puts [format "functional_eco: %d earlier cells moved, new cells at most %.2f um from their estimate" $moved [expr {double($farthest) / $units}]]
if {$moved > 0} {
  error "functional_eco: legalization moved $moved earlier cells"
}
step_done "placement"

# Time the new cone on placement estimates, in the mode of the loaded constraints
estimate_parasitics -placement
set endpoints [lmap entry $registers {get_pins [lindex $entry 0]/[lindex $entry 1]}]
proc cone_slack {endpoints} {
  set figures {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths -to $endpoints -path_delay $side -scenes $corner -group_path_count 1000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend figures $corner $side [expr {$worst eq "" ? "none" : $worst}]
    }
  }
  return $figures
}
set figures [cone_slack $endpoints]
foreach {corner side slack} $figures {
  puts [format "functional_eco: changed registers, %-4s %s slack %s ps" $corner [dict get {max setup min hold} $side] \
    [expr {$slack eq "none" ? "none" : [format %.1f $slack]}]]
}

# Repair the new cone only
# Every earlier cell and net is dont_touch, so that the repair sizes and buffers nothing but the new cells.
set missing 0
foreach {corner side slack} $figures {
  if {$slack ne "none" && $slack < 0} {
    set missing 1
  }
}
if {$missing} {
  set frozen_cells [lmap inst [$block getInsts] {expr {[dict exists $added [$inst getName]] || [$inst isDoNotTouch] ? [continue] : $inst}}]
  foreach inst $frozen_cells {
    $inst setDoNotTouch 1
  }
  repair_timing -setup -setup_margin 0 -verbose
  repair_timing -hold -hold_margin 5 -verbose
  foreach inst $frozen_cells {
    $inst setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![dict exists $added [$inst getName]]} {
      dict set added [$inst getName] $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach {corner side slack} [cone_slack $endpoints] {
    puts [format "functional_eco: after repair, %-4s %s slack %s ps" $corner [dict get {max setup min hold} $side] \
      [expr {$slack eq "none" ? "none" : [format %.1f $slack]}]]
  }
  step_done "repair"
} else {
  puts "functional_eco: no repair needed"
  step_done "timing"
}

# Collect the nets to route again: the new cells' nets, the nets that lost a load, and the neighbours' nets
set touched {}
dict for {name inst} $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_net $net]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $lost_load] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
set margin [expr {2 * $units}]
set spans {}
dict for {name inst} $added {
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[dict exists $added [$inst getName]] || ![dict exists $spans [$box yMin]]} {
    continue
  }
  foreach span [dict get $spans [$box yMin]] {
    lassign $span low high
    if {[$box xMax] >= $low && [$box xMin] <= $high} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [signal_net $net] && [$net getSigType] ne "CLOCK" && ![dict exists $touched [$net getName]]} {
          dict set touched [$net getName] $net
          incr neighbours
        }
      }
      break
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set stream [open $::env(RXSS_ECO_OUT)/nets_rerouted.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
puts "functional_eco: [dict size $touched] nets to route, $neighbours of them beside a new cell, $destroyed wires destroyed"

# Route the touched nets
global_route -end_incremental -congestion_report_file $::env(RXSS_ECO_OUT)/congestion.rpt
step_done "incremental global route"
set route_args {}
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_report $::env(RXSS_ECO_OUT)/route_drc.rpt
file delete $route_report
detailed_route -output_drc $route_report -verbose 1 {*}$route_args
set violations 0
if {[file exists $route_report]} {
  set stream [open $route_report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "functional_eco: detailed route left $violations violations"
step_done "detailed route"

# Fill, connect supplies and write
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$::env(RXSS_ECO_OUTPUT)
step_done "fill and write"

puts "functional_eco: cells_added [dict size $added], cells_removed [llength $removed], nets_rerouted [dict size $touched]"
puts [format "functional_eco: done in %.1f min" [expr {([clock seconds] - $eco_start) / 60.0}]]
