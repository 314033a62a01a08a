# Route ECO steps of the top

# Take no buffer out in the setup repair. On a routed net of the top the incremental global route then
# found no segment at the pin of the merged net and stopped (GRT-0703, second round of run 37).
set setup_repair_options -skip_buffer_removal

# Balance the partitions' clock pins at the top by the threshold flavour of their taps
# The tree stage balances the pins on placement parasitics, and routed they spread again: in the
# release run from 285.4 ps (u_chain_3, u_chain_7) to 314.1 ps (u_chain_1) at SS, which put the first
# registers of both levels 111.6 ps before the last. LVT and RVT twins of a tap's SLVT buffer add
# delay in the same footprint, so no wire moves. Each quarter tap, then each partition's tap, takes the
# flavour that brings its pins nearest the target without passing it by more than 3 ps. The ECO swaps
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
# Mean late clock arrival at the top's own core_clk registers
proc register_mean_arrival {} {
  set values {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock == 1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "rxss_chain"} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $values] == 0} {
    error "eco: no core_clk register clock pins"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc balance_partition_taps {} {
  set before [partition_pin_arrivals]
  # The tree stage places a partition's registers at its pin plus the mean of its view's clock tree paths,
  # and balances them with the top's registers on placement parasitics. Routed, the top's registers came
  # 59 ps later than there in run 39 (mean 580.8 ps at SS against 522.3) and the partition pins no later,
  # so the target is the later of the latest pin and the pin arrival that meets the registers' mean.
  if {[namespace exists ::clock_edit] == 0} {
    source $::env(RXSS_FLOW)/rxss_top/clock_edit.tcl
  }
  lassign [clock_edit::liberty_tree_latency $::env(RXSS_CHAIN_SLOW_LIB) core_clk] early late
  set register_mean [register_mean_arrival]
  set target [expr {max([tcl::mathfunc::max {*}[dict values $before]], $register_mean - ($early + $late) / 2.0)}]
  puts [format "eco: clock target %.1f ps at the partition pins, top registers' mean %.1f ps, partition tree %.1f to %.1f ps" \
    $target $register_mean $early $late]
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
# Buffer slow partition inputs next to their pins
# A partition's Liberty view gives scalar setup and hold at its input pins, written without an input
# slew, and no slew limit, so the top reads the edge at a pin neither for timing nor against a limit.
# In run 36 the scan_in[0] pins, fed from the west ports over up to 400 um, had edges of 118 to 218 ps
# at SS, the partition's first hold buffer took 97 ps where the view assumes 28 ps, and flat timing read
# scan_in[6] at -16.5 ps where the top read +53.0 ps. The ctl_*, aln_*, rst_core_n and test_mode pins had
# edges of up to 653 ps, against the 320 ps limit of the partition's first cells. A buffer beside each
# such pin leaves the slow edge on a top cell, which the top times and repairs. The scan inputs, which are
# timed against the core clock with the least slack, are buffered whatever their edge, the others above
# 250 ps: flat timing reads the edge at the partition's first hold buffer, past its inner wire, which the
# view does not show, and on this layout's routed database before the ECO the HB4xp67 behind
# u_chain_7/scan_in[0] took 190.1 ps behind a link buffer that drove the pin from 100 um away.
proc buffer_partition_inputs {} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set gap [expr {2 * $units}]
  set count 0
  foreach inst [lsort [lmap cell [get_cells -filter "ref_name == rxss_chain"] {get_full_name $cell}]] {
    set macro [$block findInst $inst]
    set outline [$macro getBBox]
    foreach pin [get_pins $inst/* -filter "direction == input"] {
      set pin_name [get_property $pin lib_pin_name]
      if {[regexp {clk} $pin_name]} {
        continue
      }
      set limit 250.0
      if {$pin_name eq "scan_in\[0\]"} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set buffered [expr {[llength $driver] == 1 && [string match *_input_buffer* [get_full_name [get_cells -of_objects $driver]]]}]
        set limit [expr {$buffered ? 1e9 : 0.0}]
      }
      set slew [get_property $pin slew_max]
      if {$slew <= $limit} {
        continue
      }

      # Place the buffer just outside the partition edge nearest the pin
      set box [[$macro findITerm $pin_name] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set sides [list \
        [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $y] \
        [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $gap}] $y] \
        [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $gap}]] \
        [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $gap}]]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] distance bx by
      set stem ${inst}_[regsub -all {\W+} $pin_name _]
      set stem [string trimright $stem _]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list $pin] \
        -location [list [expr {double($bx) / $units}] [expr {double($by) / $units}]] \
        -buffer_name ${stem}_input_buffer -net_name ${stem}_input
      incr count
      if {$pin_name eq "scan_in\[0\]" || $slew > 400.0} {
        puts [format "eco: %s edge %.1f ps, buffer %s_input_buffer" [get_full_name $pin] $slew $stem]
      }
    }
  }
  puts "eco: $count partition inputs buffered at their pins"
}

# Delay a partition's clock pin behind its tap while its scan input misses more than its outputs
# The scan links from the west ports to the east partitions take about 265 ps at SS on M6 and M7, and the
# partitions nearest the spine's start get the earliest clock: in run 41's first round u_chain_7's pin came
# at 340.0 ps and scan_in[7] missed u_chain_7/scan_in[0] by 35.5 ps on the sign-off constraints, while the
# paths that u_chain_7 launches had 70.2 ps (scan_out[7]). Every tap was at its slowest flavour already.
# A BUFx4f beside the pin added 26.7 ps there, read in a scratch session on that round's database. A
# capture gains about 0.9 ps of each ps at SS, because early arrivals are derated to 0.95, and a launch
# loses all of it. The buffer goes in only where the scan input has less than 10 ps, the smaller of the
# two slacks is predicted to grow, and the partition's latest register stays under 595 ps of insertion
# (the limit over both levels is 600 ps), so one buffer a partition at most.
proc partition_scan_slack {partition} {
  set worst ""
  foreach end [find_timing_paths -to [get_pins $partition/scan_in*] -path_delay max -group_path_count 1] {
    set worst [get_property $end slack]
  }
  return $worst
}
proc delay_partition_clocks {} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[namespace exists ::clock_edit] == 0} {
    source $::env(RXSS_FLOW)/rxss_top/clock_edit.tcl
  }
  lassign [clock_edit::liberty_tree_latency $::env(RXSS_CHAIN_SLOW_LIB) core_clk] - tree_late
  foreach partition [lsort [lmap cell [get_cells -filter "ref_name == rxss_chain"] {get_full_name $cell}]] {
    set capture [partition_scan_slack $partition]
    set launch [launch_slack [list $partition]]
    if {$capture eq "" || $launch eq ""} {
      error "eco: no scan input or launch path at $partition"
    }
    set step 28.0
    set count 0
    foreach cell {BUFx4f_ASAP7_75t_R} {
      set pin [get_property [get_pins $partition/core_clk] arrival_max_rise]
      if {$capture >= 10.0 || min($capture + 0.9 * $step, $launch - $step) <= min($capture, $launch)
          || $pin + $step + $tree_late > 595.0} {
        break
      }
      lassign [[$block findInst core_clk_tap_$partition] getLocation] x y
      set before [get_property [get_pins $partition/core_clk] arrival_max_rise]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $partition/core_clk] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name ${partition}_clock_delay_$count -net_name ${partition}_clock_delay_$count
      set step [expr {[get_property [get_pins $partition/core_clk] arrival_max_rise] - $before}]
      set capture [partition_scan_slack $partition]
      set launch [launch_slack [list $partition]]
      incr count
    }
    if {$count > 0} {
      puts [format "eco: clock pin %-10s delayed by %d buffers to %.1f ps, scan input %.1f ps, launch %.1f ps" \
        $partition $count [get_property [get_pins $partition/core_clk] arrival_max_rise] $capture $launch]
    }
  }
}

# Split long scan link nets
# On M6 and M7 a link net's delay grows with the square of its length: in run 41's first round the 162 um
# net between place8707 and place8706 on the link into u_chain_7 took 88 ps, against 37 to 48 ps for the
# nets of 86 to 100 um beside it. The repairs read such a net on placement estimates and did not split it,
# so every link net longer than 200 um gets a buffer of the link's own kind at its midpoint. Behind the
# BUFx12f (SLVT) that every link buffer now is, a split of a shorter net adds more than it takes: on the
# platform's M6 RC the chain over 440 um takes about 134 ps with two buffers and 161 ps with five, and in
# this layout's first ECO round with splits above 120 um the link into u_chain_7 took 227 ps through six
# of them and its pin buffer.
proc split_scan_links {} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach net [scan_link_nets 200] {
    set driver ""
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        set load $iterm
      }
    }
    if {$driver eq "" || $load eq ""} {
      continue
    }
    set from [$driver getBBox]
    set to [$load getBBox]
    set length [expr {double(abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])) / $units}]
    if {$length <= 200.0} {
      continue
    }
    set x [expr {([$from xCenter] + [$to xCenter]) / 2.0 / $units}]
    set y [expr {([$from yCenter] + [$to yCenter]) / 2.0 / $units}]
    set name [$net getName]
    set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $load_pin -location [list $x $y] \
      -buffer_name ${name}_split -net_name ${name}_split
    puts [format "eco: scan link net %s of %.1f um split at %.1f %.1f" $name $length $x $y]
    incr count
  }
  puts "eco: $count scan link nets split"
}

# Drive the scan links with strong SLVT buffers
# The links are buffered by the placement's repair with buffers of every size and flavour, and in run 42
# the one from scan_in[7] took 244 ps at SS through six of them to u_chain_7/scan_in[0], 27.5 ps more
# than flat timing allows. A chain of BUFx12f (SLVT) at 110 um spacing on M6 takes about 140 ps over
# the same 440 um on the platform's layer RC, against about 230 ps with BUFx12f (RVT) and 227 ps with
# BUFx4f (SLVT), so every buffer on a link takes that cell where it stands. The links stay dont_touch in
# the repairs that follow, and the legalization moves the larger cells.
proc upsize_scan_links {} {
  set cell BUFx12f_ASAP7_75t_SL
  set count 0
  set kept 0
  foreach net [scan_link_nets 0] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUF} $master]} {
      continue
    }
    if {$master eq $cell} {
      incr kept
      continue
    }
    replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $cell
    incr count
  }
  puts "eco: $count scan link buffers replaced by $cell, $kept already of that cell"
}

# Keep the repairs off the scan links
# The setup repair reads a link net whose wires it has destroyed on placement estimates, which are far
# slower than the M6 and M7 route that the link gets, and in run 41 it rebuffered the links into u_chain_3
# and u_chain_7 toward worse routed slack (u_chain_7/scan_in[0] -22.5 ps before the first round on the
# sign-off constraints, -35.5 ps after). The links are dont_touch through both repairs.
proc hold_scan_links {} {
  set ::eco_scan_links [lmap net [scan_link_nets 0] {$net getName}]
  set_dont_touch [get_nets $::eco_scan_links]
  puts "eco: [llength $::eco_scan_links] scan link nets kept out of the repairs"
}

# Margins on the top's ports for flat timing
# The port delays count from the register nearest the mean clock arrival, which flat timing takes over
# the registers of both levels and the top's own timing over the top's alone: in run 42 a u_chain_5
# register at 582.9 ps at SS against u_crossbar at 565.5 ps. The func margin on scan_in is that
# difference, estimated from the partition pins' arrivals and the partition's own count and mean of its
# registers (written with its views), and 8 ps for the estimate, or 25 ps if that is more. The shift
# margin on the register port stays from an earlier flat reading (-21.9 ps at SS into u_registers).
proc flat_reference_shift {} {
  source $::env(RXSS_CHAIN_VIEWS)/rxss_chain_slow_clock.tcl
  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict exists $means slow]} {
    error "eco: no mean core_clk arrival at the slow corner"
  }
  set top_mean [sta::time_sta_ui [dict get $means slow]]
  set top_count [dict size $pins]
  set sum [expr {$top_mean * $top_count}]
  set count $top_count
  foreach inst [get_cells -filter "ref_name == rxss_chain"] {
    set vertex [lindex [[get_pins [get_full_name $inst]/core_clk] vertices] 0]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk slow]]
    set sum [expr {$sum + $rxss_chain_registers * ($arrival + $rxss_chain_mean_arrival)}]
    incr count $rxss_chain_registers
  }
  set shift [expr {$sum / $count - $top_mean}]
  puts [format "eco: mean core_clk arrival at SS %.1f ps over %d top registers, %.1f ps over both levels (%d registers)" \
    $top_mean $top_count [expr {$sum / $count}] $count]
  return $shift
}
proc flat_margins {mode} {
  if {$mode eq "func"} {
    set margin [expr {max(25.0, [flat_reference_shift] + 8.0)}]
    puts [format "eco: scan_in budget for flat timing %.1f ps" [expr {450.0 + $margin}]]
    set_input_delay {*}$::core_edge -max [expr {450.0 + $margin}] -add_delay [get_ports {scan_in[*]}]
  } else {
    set_input_delay {*}$::scan_edge -min -30 -add_delay [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
  }
}

# Upsize the drivers of pins still over their slew limit
# On routed wires the slew repair left pins a few ps over 320 ps behind its own wire buffers (run 37,
# 321 to 328 ps at SS), and found the same pins in the next round. A buffer or inverter that drives such
# a pin takes the next larger size of its threshold flavour, up to three times.
proc upsize_slow_drivers {} {
  set sizes {BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24} INV {1 2 3 4 5 6 8 11 13}}
  for {set pass 1} {$pass <= 3} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set drivers {}
    foreach line [split $report \n] {
      if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        continue
      }
      if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      if {[llength $pin] == 1} {
        dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    set resized 0
    foreach name [dict keys $drivers] {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || ![regexp {^(BUF|INV)x(\w+?)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> kind size flavour]} {
        continue
      }
      set ladder [dict get $sizes $kind]
      set index [lsearch -exact $ladder $size]
      if {$index < 0 || $index == [llength $ladder] - 1} {
        continue
      }
      set master [[ord::get_db] findMaster ${kind}x[lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$flavour]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr resized
      }
    }
    puts "eco: slew pass $pass, [dict size $drivers] drivers of pins over the limit, $resized upsized"
    if {$resized == 0} {
      break
    }
  }
}

# Split the routed nets whose far pins stay over the slew limit
# In run 41 the pins left over 320 ps after the upsizing (338.8 to 370.4 ps at SS) were the far loads of
# 120 to 125 um nets in the spine, with 38 to 52 fF of wire behind a BUFx6f or BUFx10, so a larger
# driver does not help. The repairs read such a net on estimates and left it. A BUFx12f (R) at the
# midpoint between the driver and the far pin takes that pin off the net. This runs ahead of the
# upsizing, whose master swaps leave the estimator unable to insert a buffer (EST-0104).
proc split_slow_nets {} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set count 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set block [ord::get_db_block]
    set from [[[$block findInst [get_full_name [get_cells -of_objects $driver]]] findITerm [get_property $driver lib_pin_name]] getBBox]
    set to [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]] getBBox]
    set length [expr {double(abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])) / $units}]
    if {$length < 50.0} {
      continue
    }
    set x [expr {([$from xCenter] + [$to xCenter]) / 2.0 / $units}]
    set y [expr {([$from yCenter] + [$to yCenter]) / 2.0 / $units}]
    set stem [regsub -all {\W+} [get_full_name [get_cells -of_objects $pin]] _]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pin -location [list $x $y] \
      -buffer_name ${stem}_slew_split -net_name ${stem}_slew_split
    puts [format "eco: %s over the slew limit %.1f um from its driver, buffer at %.1f %.1f" $name $length $x $y]
    incr count
  }
  puts "eco: $count nets split for slew"
}

# Steps that flow/route_eco.tcl calls
proc eco_before_figures {} {
  read_mode func $::routed_spef
  balance_partition_taps
  step_done "partition clock pins"
}

# The input buffers stay free: the slew repair stopped on one that was dont_touch (RSZ-3006), because
# it could not buffer the net in front of it, and the setup repair takes no buffer out anyway.
# The repairs take only the cells that the flow's own stages take. The session reads the database without
# the flow's dont_use list, and in run 39 the first round's hold repair put an HB4xp67 delay cell
# (119 ps at SS) behind u_ranker/candidate[56], whose paths had 70.6 ps of setup slack: they missed
# by 55.0 ps once routed, and by 98.4 ps after the second round (79 and 133 such cells in the two rounds).
proc eco_before_repair {} {
  set_dont_use $::env(DONT_USE_CELLS)
  buffer_partition_inputs
  split_scan_links
  upsize_scan_links
  # The timer and the estimator read the swapped masters afresh before the next buffer goes in (EST-0104)
  read_mode func [spef_without_rewired_nets]
  set_dont_use $::env(DONT_USE_CELLS)
  delay_partition_clocks
  hold_scan_links
}

# The round's extraction without the nets whose pins the steps above changed
# A net keeps its name when a buffer takes over some of its loads, and the extraction of its old connection
# then reads as its parasitics without reaching the new loads: with it, the repair saw the buffers put at the
# partition pins behind the long ctl_* nets within the slew limit, while the same nets read up to 830 ps at
# SS once routed. Left out of the extraction, such a net keeps its placement estimate, as the nets of the
# shift repair do. A net whose cells were only resized keeps its extraction, which still matches its pins.
proc spef_without_rewired_nets {} {
  set rewired {}
  foreach net [[ord::get_db_block] getNets] {
    if {![signal_net $net]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      lappend rewired $name
    }
  }
  set list $::env(OBJECTS_DIR)/${::stage}_rewired.txt
  set stream [open $list w]
  puts $stream [join $rewired "\n"]
  close $stream
  set spef $::env(OBJECTS_DIR)/${::stage}_rewired.spef
  exec python3 $::env(RXSS_ROOT)/scripts/spef_drop_nets.py $::routed_spef $list $spef >@ stdout
  puts "eco: [llength $rewired] nets with new pins read on placement estimates"
  return $spef
}

proc eco_after_shift_repair {} {
  unset_dont_touch [get_nets $::eco_scan_links]
  split_slow_nets
  upsize_slow_drivers
}

# Route the scan links between the top's ports and the partitions on M6 and M7
# The scan ports stand on the west edge, and the links to the east partitions run up to 480 um. The global
# router gave their first and last nets up to 118 um of M2 (46 ohm/um), so that at SS the link from scan_in[7]
# took 270 ps from the port to u_chain_7/scan_in[0] and missed setup by 82.8 ps on the routed wires of run 39,
# against about 185 ps on M6 (12 ohm/um) with the same buffers. The incremental global route keeps a net's
# old route, so each such net gets new guides here and loses its wires to the detailed route: a via stack at
# each pin, M6 along x in the driver's row and M7 along y in the load's column. The M6 band is 11 global cells
# (6.3 um) high and the M7 band 21 (12 um) wide, so that each holds free tracks beside the supply straps
# (M6 pairs 0.67 um wide every 5.56 um, M7 pairs 1.63 um wide every 10.8 um): with bands of three cells the
# router left 279 violations along the straps in run 39. A link that already runs on M6 and M7 keeps its wires.
proc scan_link_nets {min_length} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set links {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxss_chain"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match scan_in* $name] && ![string match scan_out* $name]} {
        continue
      }
      # Follow single-fanout buffers away from the partition pin, toward the port
      set nets {}
      set net [$iterm getNet]
      while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
        lappend nets $net
        if {[llength [$net getBTerms]] == 1} {
          break
        }
        set other ""
        foreach pin [$net getITerms] {
          if {$pin ne $iterm} {
            set other $pin
          }
        }
        set cell [$other getInst]
        if {![regexp {^BUF} [[$cell getMaster] getName]]} {
          set nets {}
          break
        }
        set iterm [$cell findITerm [expr {[$other isOutputSignal] ? "A" : "Y"}]]
        set net [$iterm getNet]
      }
      if {[llength $nets] == 0 || [llength [[lindex $nets end] getBTerms]] != 1} {
        continue
      }
      foreach net $nets {
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] >= $min_length * $units} {
          dict set links [$net getName] $net
        }
      }
    }
  }
  return [dict values $links]
}

# Share of a net's routed wire length on M6 and M7
proc upper_share {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set upper 0
  set total 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        incr total $length
        if {$layer in {M6 M7}} {
          incr upper $length
        }
      }
      set last $point
    }
  }
  expr {$total > 0 ? double($upper) / $total : 0.0}
}

proc guide_box {net layer x0 y0 x1 y1} {
  set tech [ord::get_db_tech]
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $box 0
}

# Box of global cells around a point, reach cells to each side in x and y, inside the die
proc cell_span {point step reach_x reach_y} {
  set die [[ord::get_db_block] getDieArea]
  set column [expr {[lindex $point 0] / $step}]
  set row [expr {[lindex $point 1] / $step}]
  list [expr {max([$die xMin], ($column - $reach_x) * $step)}] [expr {max([$die yMin], ($row - $reach_y) * $step)}] \
    [expr {min([$die xMax], ($column + $reach_x + 1) * $step)}] [expr {min([$die yMax], ($row + $reach_y + 1) * $step)}]
}

proc route_scan_links {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set guided 0
  set kept 0
  foreach net [scan_link_nets 40] {
    if {[upper_share $net] >= 0.8} {
      incr kept
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend points [list [$iterm isOutputSignal] [$box xCenter] [$box yCenter]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {[$bterm getIoType] eq "INPUT"}] [$box xCenter] [$box yCenter]]
    }
    lassign [lsort -integer -decreasing -index 0 $points] driver load
    lassign [cell_span [lrange $driver 1 2] $step 1 1] fx0 fy0 fx1 fy1
    lassign [cell_span [lrange $load 1 2] $step 1 1] tx0 ty0 tx1 ty1
    lassign [cell_span [lrange $driver 1 2] $step 1 5] - row0 - row1
    lassign [cell_span [lrange $load 1 2] $step 10 1] column0 - column1 -
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach layer {M1 M2 M3 M4 M5 M6} {
      guide_box $net $layer $fx0 $fy0 $fx1 $fy1
    }
    guide_box $net M6 [expr {min($fx0, $column0)}] $row0 [expr {max($fx1, $column1)}] $row1
    guide_box $net M7 $column0 [expr {min($row0, $ty0)}] $column1 [expr {max($row1, $ty1)}]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      guide_box $net $layer $tx0 $ty0 $tx1 $ty1
    }
    incr guided
  }
  puts "eco: $guided scan link nets guided on M6 and M7, $kept kept on their M6 and M7 wires"
}

# Route the round's long nets on M6 and M7
# The incremental global route gives a net whose pins changed new guides, and it puts long ones on the low
# layers: the ctl_* nets from u_sweep to the east partitions, once buffered at their partition pins, had 44
# to 100% of their guides on M1 to M3, against 2% in the flow's route, and a 227 um one routed there gave a
# 1,003 ps edge at SS. A net whose guides are new (it has no wire when the round routes), that spans 150 um
# or more and that has a third of its guides on M1 to M3 gets the guides of a trunk: a stack at each pin,
# M6 along x across every pin in a band of 25 global cells (14 um) around the driver's row, and M7 along y
# from the trunk to each load in a band of 21 (12 um), as wide as the scan links' (route_scan_links).
# The repair buffers the long nets that it reads, so few nets are left that long. With a bound of 80 um,
# 83 nets took such trunks in the rows of the scan links to the east partitions, and the link from
# scan_in[7] to u_chain_7 took about 60 ps more at SS, with a 30 um detour on M4 and M5 in its second last
# net and half again the capacitance on its last.
proc low_guide_share {net} {
  set low 0.0
  set all 0.0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {double(max([$box dx], [$box dy]))}]
    set all [expr {$all + $length}]
    if {[[$guide getLayer] getName] in {M1 M2 M3}} {
      set low [expr {$low + $length}]
    }
  }
  expr {$all > 0 ? $low / $all : 0.0}
}

proc route_long_nets {nets} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set guided 0
  set length_sum 0.0
  foreach net $nets {
    set box [$net getTermBBox]
    set span [expr {double([$box dx] + [$box dy]) / $units}]
    if {$span < 150.0 || [low_guide_share $net] < 1.0 / 3.0} {
      continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set point [list [$pin xCenter] [$pin yCenter]]
      if {[$iterm isOutputSignal]} {
        lappend drivers $point
      } else {
        lappend loads $point
      }
    }
    foreach bterm [$net getBTerms] {
      set pin [$bterm getBBox]
      set point [list [$pin xCenter] [$pin yCenter]]
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers $point
      } else {
        lappend loads $point
      }
    }
    if {[llength $drivers] != 1 || [llength $loads] == 0} {
      continue
    }
    set driver [lindex $drivers 0]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    lassign [cell_span $driver $step 1 1] x0 y0 x1 y1
    foreach layer {M1 M2 M3 M4 M5 M6} {
      guide_box $net $layer $x0 $y0 $x1 $y1
    }
    lassign [cell_span $driver $step 1 12] - row0 - row1
    set left [lindex $driver 0]
    set right [lindex $driver 0]
    foreach load $loads {
      set left [expr {min($left, [lindex $load 0])}]
      set right [expr {max($right, [lindex $load 0])}]
      lassign [cell_span $load $step 1 1] x0 y0 x1 y1
      foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        guide_box $net $layer $x0 $y0 $x1 $y1
      }
      lassign [cell_span $load $step 10 1] column0 - column1 -
      guide_box $net M7 $column0 [expr {min($row0, $y0)}] $column1 [expr {max($row1, $y1)}]
    }
    lassign [cell_span [list $left [lindex $driver 1]] $step 10 12] trunk0
    lassign [cell_span [list $right [lindex $driver 1]] $step 10 12] - - trunk1
    guide_box $net M6 $trunk0 $row0 $trunk1 $row1
    incr guided
    set length_sum [expr {$length_sum + $span}]
  }
  puts [format "eco: %d long nets of the round guided on M6 and M7, %.0f um of span" $guided $length_sum]
}

# Routing commands of the shared ECO script, as the flow's route stage runs them
# The flow's route of the top reads the top's layer adjustments (global_route.tcl), finds the pin access
# ahead of the global route, and routes with the top's arguments; the shared ECO script sets none of them.
# In run 39 its incremental detailed route stopped twice on a pin without access (DRT-1231 on
# u_bank_3/rank_entry[16]$_DFFE_PP_/SI), and the full route that followed, without those settings, ended at
# 275 violations in the spine, mostly on M2 and M3, where the flow's route of the same placement ended at 0.
# The top's steps therefore wrap the two commands: the adjustments before the first global route of the
# session, pin access and the top's arguments before a full one, and the scan link guides before each
# detailed route.
rename ::global_route ::eco_stock_global_route
proc ::global_route {args} {
  if {![info exists ::eco_route_settings]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    set ::eco_route_settings 1
  }
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    set access {}
    append_env_var access dbProcessNode -db_process_node 1
    append_env_var access VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var access VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    pin_access {*}$access
    lappend args {*}$::env(GLOBAL_ROUTE_ARGS)
  }
  ::eco_stock_global_route {*}$args
}
# Route every signal net again along its guides
# The incremental detailed route stopped on a pin without access (DRT-1231) in each round of run 40, on a
# cell that the ECO did not change (u_bank_3/rank_entry[16]$_DFFE_PP_/SI, u_crossbar/bank_record[345]$_DFFE_PP_/D,
# u_bank_1/read_valid$_SDFF_PP0_/SE), about 25 minutes in. The shared script then routed every net again
# from a new global route, which moved the ranker's clock skew by tens of ps and the partition clock pins by
# up to 15 ps from round to round. The top therefore destroys every signal wire at once and routes along
# the guides of the incremental global route, which keeps the untouched nets, the clock nets among them,
# in the global cells of the flow's route. The nets that have no wire before that are the round's own,
# whose guides the incremental global route made, and the long ones among them are guided on M6 and M7.
rename ::detailed_route ::eco_stock_detailed_route
proc ::detailed_route {args} {
  set destroyed 0
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {![signal_net $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    } elseif {[$net getSigType] ne "CLOCK"} {
      lappend unrouted $net
    }
  }
  puts "eco: every signal net routed again along its guides, $destroyed wires destroyed"
  route_scan_links
  route_long_nets $unrouted
  ::eco_stock_detailed_route {*}$args
}

# Setup left by the route, mended in place
# Each round routes every signal net again along its guides, which moves the ranker's paths by tens of ps
# (runs/043), so a repair made on the last extraction may not hold once routed. A cell swapped for its twin
# of a lower threshold voltage keeps its outline and pins, so the routed wires and the round's final
# extraction stand. Only threshold swaps are taken, on the final extraction with the flat margins; a swap
# whose outline or pins differ, or that lies on a hold path that misses in either mode at either corner,
# is taken back.
proc same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set twin [$new findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set twin_shapes {}
    foreach mpin [$twin getMPins] {
      foreach box [$mpin getGeometry] {
        lappend twin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $twin_shapes]} {
      return 0
    }
  }
  return [expr {[llength [$old getMTerms]] == [llength [$new getMTerms]]}]
}

proc swap_back {name master} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "eco: no single cell named $name"
  }
  replace_cell $cell $master
}

proc eco_after_route {} {
  set block [ord::get_db_block]
  read_mode func $::final_spef
  set_dont_use $::env(DONT_USE_CELLS)
  if {[llength [path_ends slow max 0.0 1]] == 0} {
    puts "eco: no setup miss on the routed cells, no threshold swap"
    return
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_size_down \
    -skip_buffering -skip_buffer_removal -skip_last_gasp

  # What changed: only masters, each of the same outline and pins
  set swapped {}
  set refused 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "eco: the threshold swap added [$name]"
    }
    set old [dict get $masters $name]
    if {[[$inst getMaster] getName] eq $old} {
      continue
    }
    if {![same_footprint [[ord::get_db] findMaster $old] [$inst getMaster]]} {
      swap_back $name $old
      incr refused
      continue
    }
    dict set swapped $name $old
  }
  if {[llength [$block getInsts]] != [dict size $masters]} {
    error "eco: the threshold swap removed cells"
  }
  puts "eco: [dict size $swapped] cells swapped to a lower threshold voltage, $refused of another outline taken back"

  # Take back the swaps on hold paths that miss
  set taken_back 0
  foreach mode {func shift} {
    for {set pass 0} {$pass < 3} {incr pass} {
      read_mode $mode $::final_spef 0
      set back 0
      foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[$pin is_top_level_port]} {
            continue
          }
          set name [[sta::sta_to_db_inst [$pin instance]] getName]
          if {[dict exists $swapped $name]} {
            swap_back $name [dict get $swapped $name]
            dict unset swapped $name
            incr back
          }
        }
      }
      incr taken_back $back
      if {$back == 0} {
        break
      }
    }
  }
  puts "eco: $taken_back swaps on missing hold paths taken back, [dict size $swapped] kept"
  if {[dict size $swapped] > 0} {
    apply_swaps $swapped
  }
  step_done "threshold swaps on the routed cells"
}

# Write the kept swaps into the round's database
# The setup repair destroys the wires of the nets at each cell that it swaps, although outline and pins stay
# the same, so the session's database is not written after it. The kept swaps go into a copy read from the
# round's output, by master swaps of the database alone, which keep every wire; the round's final figures
# come from its extraction, made before the swaps, with the swapped masters. The copy replaces the output
# once its count of signal nets of two pins or more without wires is the same as before the swaps.
proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}
proc apply_swaps {swapped} {
  set output $::env(RESULTS_DIR)/$::env(RXSS_ECO_OUTPUT)
  set copy_db [odb::dbDatabase_create]
  odb::read_db $copy_db $output
  set copy [[$copy_db getChip] getBlock]
  set before [unrouted_nets $copy]
  dict for {name old} $swapped {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    set inst [$copy findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      error "eco: $name is not of $old in $output"
    }
    $inst swapMaster [$copy_db findMaster $master]
  }
  set after [unrouted_nets $copy]
  if {$after != $before} {
    error "eco: the swaps left [expr {$after - $before}] more nets without wires"
  }
  odb::write_db $copy_db $output
  puts "eco: [dict size $swapped] swaps written into $::env(RXSS_ECO_OUTPUT), $after nets of two pins or more without wires before and after"
}
