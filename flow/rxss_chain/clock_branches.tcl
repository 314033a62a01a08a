# Clock branch editing

namespace eval clock_branches {
  variable dbu 1000

  proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
    return $found
  }

  proc centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  # Halve a list of pins at the median of their wider spread, parts times over
  proc bisect {iterms parts} {
    if {$parts <= 1} {
      return [list $iterms]
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms {
      lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend sorted [lindex $entry 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$parts / 2}]] \
                   [bisect [lrange $sorted $half end] [expr {$parts / 2}]]]
  }

  proc place_at {inst location} {
    lassign $location x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }

  proc connect_supplies {inst} {
    foreach pin {VDD VSS} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set net [[ord::get_db_block] findNet $pin]
        if {$net ne "NULL"} {
          $iterm connect $net
        }
      }
    }
  }

  # Copy a clock gate until no copy drives more than share registers; returns the number of copies
  proc clone_gate {gate share} {
    set block [ord::get_db_block]
    set out_net [[$gate findITerm GCLK] getNet]
    set sinks [loads $out_net]
    set parts 1
    while {[llength $sinks] > $parts * $share} {
      set parts [expr {$parts * 2}]
    }
    if {$parts == 1} {
      return 1
    }
    set groups [bisect $sinks $parts]
    place_at $gate [centre [lindex $groups 0]]
    for {set index 1} {$index < $parts} {incr index} {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      set copy_net [odb::dbNet_create $block "[$out_net getName]_$index"]
      $copy_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      connect_supplies $copy
      foreach iterm [lindex $groups $index] {
        $iterm disconnect
        $iterm connect $copy_net
      }
      place_at $copy [centre [lindex $groups $index]]
    }
    return $parts
  }

  # Put a buffer between net and the given loads, at their centre unless placed; returns the buffer
  proc insert_tap {net load_iterms cell name net_name {location {}}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set buffer [odb::dbInst_create $block $master $name]
    set tap_net [odb::dbNet_create $block $net_name]
    $tap_net setSigType CLOCK
    foreach iterm $load_iterms {
      $iterm disconnect
      $iterm connect $tap_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tap_net
    connect_supplies $buffer
    if {$location eq ""} {
      set location [centre $load_iterms]
    }
    place_at $buffer $location
    return $buffer
  }

  proc is_head {inst} {
    set name [$inst getName]
    return [expr {[string match *u_stage_gate/u_icg* $name] || [string match core_clk_*_tap_* $name]}]
  }

  proc input_of {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }

  # The stage gate or tap above a clock net, through buffers and row gates
  proc head_of {net} {
    variable heads
    if {[info exists heads($net)]} {
      return $heads($net)
    }
    set head ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[is_head $driver]} {
        set head $driver
      } elseif {[regexp {^(BUF|INV|CKINV|ICG)} [[$driver getMaster] getName]]} {
        set input [input_of $driver]
        if {[$input getNet] ne "NULL"} {
          set head [head_of [$input getNet]]
        }
      }
    }
    set heads($net) $head
    return $head
  }

  # {head {latencies}} for every register of a clock below a stage gate or tap, in ps
  proc branch_latencies {clock} {
    variable heads
    array unset heads
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set head [head_of [[sta::sta_to_db_pin $pin] getNet]]
      if {$head eq ""} {
        continue
      }
      set latency [get_property $pin arrival_max_rise]
      if {[string is double -strict $latency]} {
        dict lappend found $head $latency
      }
    }
    return $found
  }
}
