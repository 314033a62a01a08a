# Top clock net editing

namespace eval clock_edit {

  proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
    return $found
  }

  proc place_at {inst location} {
    lassign $location x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }

  proc middle_x {iterms} {
    set sum 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum [expr {$sum + $x}]
    }
    return [expr {$sum / [llength $iterms]}]
  }

  # Move a point that falls on a bank, with 3 um to spare, to the nearer side of it
  proc clear_of_banks {location banks} {
    lassign $location x y
    set space 3000
    foreach bank $banks {
      set box [$bank getBBox]
      if {$x > [$box xMin] - $space && $x < [$box xMax] + $space &&
          $y > [$box yMin] - $space && $y < [$box yMax] + $space} {
        if {$x - [$box xMin] < [$box xMax] - $x} {
          set x [expr {[$box xMin] - $space}]
        } else {
          set x [expr {[$box xMax] + $space}]
        }
      }
    }
    return [list $x $y]
  }

  # Create a placed buffer with a new clock net on its output
  proc add_buffer {cell name net_name location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin {VDD VSS} {
      [$buffer findITerm $pin] connect [$block findNet $pin]
    }
    place_at $buffer $location
    return $buffer
  }

  # Put a buffer ahead of the given loads of a net, next to the first of them
  proc pad_ahead {net load_iterms cell name} {
    lassign [[lindex $load_iterms 0] getAvgXY] found x y
    set buffer [add_buffer $cell $name ${name}_net [list $x $y]]
    set pad_net [[$buffer findITerm Y] getNet]
    foreach iterm $load_iterms {
      $iterm disconnect
      $iterm connect $pad_net
    }
    [$buffer findITerm A] connect $net
    return $buffer
  }

  proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
  }

  # Register clock pins below a clock net, through buffers and inverters, keyed by the leaf net that drives them
  proc tree_below {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending current]
      foreach iterm [loads $current] {
        set name [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        } elseif {[is_register_clock $iterm] || [string match DLL* $name] || [string match SDF* $name]} {
          dict lappend leaves $current $iterm
        }
      }
    }
    return $leaves
  }

  # Buffers and inverters of a clock tree below a net, root side first
  proc tree_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending current]
      foreach iterm [loads $current] {
        if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend found [$iterm getInst]
            lappend pending [$output getNet]
          }
        }
      }
    }
    return $found
  }

  # Move every tree buffer that stands on the far side of a bank from all its loads to their side.
  # A bank blocks M1 to M4, where the router takes the clock's horizontal runs, so such a net goes
  # round the bank: in runs 34 and 35 the net of clkbuf_3_4_0 ran from east of bank 4 to its four loads
  # west of it with 2.7 to 3.0 kOhm and 20 to 23 fF, against 0.9 kOhm and 4 fF for its siblings, and
  # the 870 registers below it, the ranker's port registers among them, ended 30 to 50 ps after the rest.
  # After the move only the buffer's input leg passes the bank, loaded by one pin.
  proc clear_bank_crossings {root_net banks} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set space [expr {3 * $dbu}]
    set moved 0
    foreach inst [tree_buffers $root_net] {
      set load_iterms [loads [[$inst findITerm Y] getNet]]
      if {[llength $load_iterms] == 0} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm $load_iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set load_west [tcl::mathfunc::min {*}$xs]
      set load_east [tcl::mathfunc::max {*}$xs]
      set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      lassign [[$inst findITerm A] getAvgXY] found inst_x inst_y
      foreach bank $banks {
        set box [$bank getBBox]
        if {$inst_y < [$box yMin] || $inst_y > [$box yMax] || $load_y < [$box yMin] || $load_y > [$box yMax]} {
          continue
        }
        set width [[$inst getMaster] getWidth]
        if {$inst_x >= [$box xMax] && $load_east <= [$box xMin]} {
          set x [expr {[$box xMin] - $space - $width}]
        } elseif {$inst_x <= [$box xMin] && $load_west >= [$box xMax]} {
          set x [expr {[$box xMax] + $space}]
        } else {
          continue
        }
        puts [format "clock_edit: %s moved from %.1f to %.1f um, to the side of its %d loads at [$bank getName]" \
          [$inst getName] [expr {$inst_x / double($dbu)}] [expr {$x / double($dbu)}] [llength $load_iterms]]
        place_at $inst [list $x $load_y]
        incr moved
        break
      }
    }
    return $moved
  }

  # Rising arrival at every register clock pin of a clock, keyed by the pin's database handle.
  # The late arrival is the slow corner's, the early one the fast corner's.
  proc register_arrivals {clock {property arrival_max_rise}} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin $property]
      if {[string is double -strict $arrival]} {
        dict set found [sta::sta_to_db_pin $pin] $arrival
      }
    }
    return $found
  }

  proc pin_arrival {name {property arrival_max_rise}} {
    return [get_property [get_pins $name] $property]
  }

  # Mean of the rising min and max clock tree paths on a pin of a Liberty cell, in the file's unit
  proc liberty_tree_latency {path pin} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      error "clock_edit: no pin $pin in $path"
    }
    set text [string range $text $start [expr {$start + 2000}]]
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $text -> early] ||
        ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $text -> late]} {
      error "clock_edit: no clock tree path on $pin in $path"
    }
    return [list $early $late]
  }

  proc arrival_range {iterms arrivals} {
    set values {}
    foreach iterm $iterms {
      if {[dict exists $arrivals $iterm]} {
        lappend values [dict get $arrivals $iterm]
      }
    }
    if {[llength $values] == 0} {
      error "clock_edit: no arrival on [llength $iterms] clock pins"
    }
    set sum [tcl::mathop::+ {*}$values]
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }

  # Print the arrival at every partition pin and top group, with the registers of both levels against the limits.
  # A partition's registers are placed at its pin plus the early and late tree paths of its Liberty view.
  proc arrival_table {title partitions latency top_groups {limits {600 100}}} {
    lassign $latency early late
    lassign $limits insertion_limit skew_limit
    set arrivals [register_arrivals core_clk]
    puts "clock_table: $title"
    puts [format "clock_table:   %-26s %5s %8s %8s %8s %8s" group pins pin first mean last]
    set first_all {}
    set last_all {}
    foreach inst $partitions {
      set pin [pin_arrival [$inst getName]/core_clk]
      set first [expr {$pin + $early}]
      set last [expr {$pin + $late}]
      puts [format "clock_table:   %-26s %5d %8.1f %8.1f %8.1f %8.1f" \
        [$inst getName] 1 $pin $first [expr {$pin + ($early + $late) / 2.0}] $last]
      lappend first_all $first
      lappend last_all $last
    }
    set bank_last {}
    foreach {name iterms} $top_groups {
      lassign [arrival_range $iterms $arrivals] first mean last
      puts [format "clock_table:   %-26s %5d %8s %8.1f %8.1f %8.1f" $name [llength $iterms] - $first $mean $last]
      if {[string match bank* $name]} {
        lappend bank_last $last
      } else {
        lappend first_all $first
        lappend last_all $last
      }
    }
    set first [tcl::mathfunc::min {*}$first_all]
    set last [tcl::mathfunc::max {*}$last_all]
    set verdict [expr {$last <= $insertion_limit && $last - $first <= $skew_limit ? "within" : "over"}]
    puts [format "clock_table:   both levels %.1f to %.1f ps, skew %.1f ps, %s %d and %d ps" \
      $first $last [expr {$last - $first}] $verdict $insertion_limit $skew_limit]
    if {[llength $bank_last]} {
      puts [format "clock_table:   banks last %.1f ps" [tcl::mathfunc::max {*}$bank_last]]
    }
    return [list $first $last]
  }
}
