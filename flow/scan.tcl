# Scan insertion

# Swap every plain rising-edge flop for the scan flop of the same drive and Vt
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_bterm [$block findBTerm scan_en]
  if {$enable_bterm eq "NULL"} {
    error "scan: the design has no scan_en port"
  }
  set enable_net [$enable_bterm getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_bterm connect $enable_net
  }

  set swapped 0
  set left_out {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
      if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend left_out "[$inst getName] ($master_name)"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm D] connect $data_net
    [$scan_inst findITerm SE] connect $enable_net
    if {$output_net ne "NULL"} {
      [$scan_inst findITerm QN] connect $output_net
    }
    incr swapped
  }

  puts "scan: $swapped flops swapped for SDFH"
  puts "scan: [llength $left_out] sequential cells left out of the chains"
  foreach entry [lsort $left_out] {
    puts "scan:   $entry"
  }
}

# Follow a clock net back through buffers, gates and muxes to one of the named ports
proc scan_clock_source {net ports {depth 0}} {
  if {$net eq "NULL" || $depth > 16} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $ports} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      set source [scan_clock_source [$input getNet] $ports [expr {$depth + 1}]]
      if {$source ne ""} {
        return $source
      }
    }
  }
  return ""
}

# The port buffer on a port's net, found by the buffer pin that the net reaches
proc scan_port_buffer {net pin} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Order cells in bands of rows, alternating direction, upward or downward
proc scan_serpentine {cells upward} {
  set band 2.16
  set keyed {}
  foreach cell $cells {
    lassign [$cell getLocation] x y
    set row [expr {int($y / 1000.0 / $band)}]
    lappend keyed [list $row $x $cell]
  }
  set ordered {}
  set rows [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  if {!$upward} {
    set rows [lreverse $rows]
  }
  set flip 0
  foreach row $rows {
    set in_row [lsort -integer -index 1 [lsearch -all -inline -index 0 -integer $keyed $row]]
    if {$flip} {
      set in_row [lreverse $in_row]
    }
    foreach entry $in_row {
      lappend ordered [lindex $entry 2]
    }
    set flip [expr {!$flip}]
  }
  return $ordered
}

# Stitch the scan flops into chains by location.
# The main clock's flops start and end every chain; all other flops sit in the middle of chain 0,
# with a DLLx1 lockup latch wherever the chain changes clock.
proc scan_stitch {chain_count main_clock clock_ports {first_port 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

  # Sort the flops by clock
  set main {}
  set others {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set source [scan_clock_source [[$inst findITerm CLK] getNet] $clock_ports]
    if {$source eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    if {$source eq $main_clock} {
      lappend main $inst
    } else {
      dict lappend others $source $inst
    }
  }
  set other_count 0
  dict for {source cells} $others {
    incr other_count [llength $cells]
    puts "scan: [llength $cells] flops on $source"
  }
  puts "scan: [llength $main] flops on $main_clock"

  # Share the main flops out so that the chains come out even, chain 0 keeping two at least
  set total [expr {[llength $main] + $other_count}]
  set target [expr {($total + $chain_count - 1) / $chain_count}]
  set first_share [expr {max(2, $target - $other_count)}]
  set rest_share [expr {([llength $main] - $first_share + $chain_count - 2) / ($chain_count - 1)}]

  # Give each chain a vertical slice of the main flops, in the order of its scan_in pins
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pin [[$block findBTerm "scan_in\[[expr {$first_port + $chain}]\]"] getBBox]
    lappend chains [list [$pin xMin] $chain]
  }
  set by_x [lsort -integer -index 0 [lmap inst $main {list [lindex [$inst getLocation] 0] $inst}]]
  set slices {}
  set start 0
  foreach entry [lsort -integer -index 0 $chains] {
    set chain [lindex $entry 1]
    set share [expr {$chain == 0 ? $first_share : $rest_share}]
    dict set slices $chain [lmap pair [lrange $by_x $start [expr {$start + $share - 1}]] {lindex $pair 1}]
    incr start $share
  }

  set latch_count 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    # Go up the left half of the slice and come down the right half
    set slice [dict get $slices $chain]
    set half [expr {[llength $slice] / 2}]
    set order [scan_serpentine [lrange $slice 0 [expr {$half - 1}]] 1]
    if {$chain == 0} {
      dict for {source cells} $others {
        lappend order {*}[scan_serpentine $cells 0]
      }
    }
    lappend order {*}[scan_serpentine [lrange $slice $half end] 0]

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    while {[string match *stage1 [[lindex $order $last] getName]]} {
      incr last -1
    }
    set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]

    # Connect scan_in, the flops and scan_out
    set port [expr {$first_port + $chain}]
    set in_bterm [$block findBTerm "scan_in\[$port\]"]
    set previous_net [$in_bterm getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in_$port"]
      $in_bterm connect $previous_net
    }
    set port_buffer [scan_port_buffer $previous_net A]
    if {$port_buffer ne ""} {
      set previous_net [[$port_buffer findITerm Y] getNet]
    }
    set previous_source $main_clock
    set previous_clock NULL
    set previous_place {0 0}
    foreach inst $order {
      set source [scan_clock_source [[$inst findITerm CLK] getNet] $clock_ports]
      if {$source ne $previous_source} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latch_count"]
        set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${latch_count}_q"]
        [$latch findITerm CLK] connect $previous_clock
        [$latch findITerm D] connect $previous_net
        [$latch findITerm Q] connect $latch_net
        lassign [$inst getLocation] x y
        $latch setLocation [expr {([lindex $previous_place 0] + $x) / 2}] [expr {([lindex $previous_place 1] + $y) / 2}]
        $latch setPlacementStatus PLACED
        set previous_net $latch_net
        incr latch_count
      }
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      set previous_source $source
      set previous_clock [[$inst findITerm CLK] getNet]
      set previous_place [$inst getLocation]
    }

    # Replace the tie that the RTL put on scan_out, behind the port buffer where there is one
    set out_bterm [$block findBTerm "scan_out\[$port\]"]
    set port_buffer [scan_port_buffer [$out_bterm getNet] Y]
    if {$port_buffer ne ""} {
      set sink [$port_buffer findITerm A]
    } else {
      set sink $out_bterm
    }
    set old_net [$sink getNet]
    $sink disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    $sink connect $previous_net
    puts "scan: chain $port has [llength $order] flops"
  }
  puts "scan: $latch_count lockup latches"
}

# The next scan element on a net: an SI pin, a lockup latch's D, or the scan_out port or its buffer.
# Buffers that repair put on the way are followed.
proc scan_next {net {depth 0}} {
  if {$net eq "NULL" || $depth > 32} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $iterm]
    }
    if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
      return [list latch $iterm]
    }
    if {$pin eq "A" && [string match scan_out*_port_buffer [$inst getName]]} {
      return [list port $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Visit a list of instances from a start point, nearest first
proc scan_nearest_order {insts start} {
  lassign $start x y
  set left [lmap inst $insts {list {*}[$inst getLocation] $inst}]
  set ordered {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y inst
    lappend ordered $inst
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Reorder every chain once the clock tree is built, so that consecutive flops share a clock leaf net.
# A shift step between two leaves fails hold at FF by the leaf skew alone, and each such step
# costs a hold buffer; inside one leaf the step sees no skew. Lockup latches, chain ends and
# chain membership stay as stitched.
proc scan_restitch {chain_count {first_port 0}} {
  set block [ord::get_db_block]
  set steps_before 0
  set steps_after 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [expr {$first_port + $chain}]
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set driver_net $net

    # Walk the chain into runs of flops between latches
    set runs {}
    set run {}
    set run_source $net
    set run_start [port_buffers::pin_location [$block findBTerm "scan_in\[$port\]"]]
    set flops 0
    while 1 {
      set next [scan_next $net]
      if {$next eq ""} {
        error "scan: chain $port breaks after net [$net getName]"
      }
      lassign $next kind object
      if {$kind eq "flop"} {
        lappend run [$object getInst]
        set net [[[$object getInst] findITerm QN] getNet]
        incr flops
        continue
      }
      lappend runs [list $run_source $run_start $run $kind $object]
      if {$kind eq "port"} {
        break
      }
      set latch [$object getInst]
      set run_source [[$latch findITerm Q] getNet]
      set run_start [$latch getLocation]
      set run {}
      set net $run_source
    }

    # Order each run by leaf net, the nearest leaf first, nearest flop first inside a leaf
    foreach entry $runs {
      lassign $entry source start run kind sink
      if {[llength $run] == 0} {
        continue
      }
      set leaves {}
      set previous_leaf ""
      foreach flop $run {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$leaf ne $previous_leaf} {
          incr steps_before
        }
        set previous_leaf $leaf
        dict lappend leaves $leaf $flop
      }
      set order {}
      set position $start
      set left [dict keys $leaves]
      while {[llength $left] > 0} {
        set best ""
        set best_distance -1
        foreach leaf $left {
          foreach flop [dict get $leaves $leaf] {
            lassign [$flop getLocation] x y
            set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
            if {$best_distance < 0 || $distance < $best_distance} {
              set best $leaf
              set best_distance $distance
            }
          }
        }
        set leaf_order [scan_nearest_order [dict get $leaves $best] $position]
        lappend order {*}$leaf_order
        set position [[lindex $leaf_order end] getLocation]
        set left [lsearch -all -inline -not -exact $left $best]
        incr steps_after
      }

      # Keep a synchronizer's first stage off the end of every run: the run's last flop drives
      # a lockup latch or scan_out, and a first stage may feed only its second stage
      set last [expr {[llength $order] - 1}]
      while {$last >= 0 && [string match *stage1 [[lindex $order $last] getName]]} {
        incr last -1
      }
      if {$last < 0} {
        error "scan: chain $port has a run of synchronizer first stages only"
      }
      set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]

      # Connect the run again in its new order
      set previous_net $source
      foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous_net
        set previous_net [[$flop findITerm QN] getNet]
      }
      $sink disconnect
      $sink connect $previous_net
    }
    puts "scan: chain $port restitched, $flops flops in [llength $runs] runs"
  }

  # Remove the repair buffers that drove only a scan input before, a chain of them from its end
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net eq "NULL" || [llength [$out_net getBTerms]] > 0 || [llength [$out_net getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr removed
      set found 1
    }
  }
  puts "scan: $removed buffers left without loads removed"
  puts "scan: $steps_before leaf changes along the chains before, $steps_after after"
}
