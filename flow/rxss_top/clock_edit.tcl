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

  # Register clock pins and leaf nets below a clock net, through buffers and inverters
  proc tree_below {net} {
    set registers {}
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending current]
      set is_leaf 0
      foreach iterm [loads $current] {
        set name [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        } elseif {[is_register_clock $iterm] || [string match DLL* $name] || [string match SDF* $name]} {
          lappend registers $iterm
          set is_leaf 1
        }
      }
      if {$is_leaf} {
        lappend leaves $current
      }
    }
    return [list $registers $leaves]
  }

  # Late rising arrival at every register clock pin of a clock, keyed by the pin's database handle
  proc register_arrivals {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        dict set found [sta::sta_to_db_pin $pin] $arrival
      }
    }
    return $found
  }

  proc mean_arrival {iterms arrivals} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
      if {[dict exists $arrivals $iterm]} {
        set sum [expr {$sum + [dict get $arrivals $iterm]}]
        incr count
      }
    }
    if {$count == 0} {
      error "clock_edit: no arrival on [llength $iterms] clock pins"
    }
    return [expr {$sum / $count}]
  }

  proc pin_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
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
}
