# Port buffers the flow leaves out

namespace eval port_buffers {

  proc pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Place an instance at a location pulled into the core, and give it its supplies
  proc place {inst location} {
    set core [[ord::get_db_block] getCoreArea]
    lassign $location x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }

  # Net and instance names without bus brackets
  proc plain {name} {
    return [string map {[ _ ] {}} $name]
  }

  proc add_buffer {master name input_net output_net location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    place $inst $location
    return $inst
  }

  proc centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  # Split pins at the median of their wider spread until no group holds more than size
  proc split_groups {iterms size} {
    if {[llength $iterms] <= $size} {
      return [list $iterms]
    }
    set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_groups [lrange $sorted $half end] $size]]
  }

  # Drive a net from a location to a sink location, with repeaters where the span is long
  proc repeated_net {source_net name from to cell span} {
    set block [ord::get_db_block]
    lassign $from x0 y0
    lassign $to x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set repeaters [expr {int($distance / ($span * 1000.0))}]
    set net $source_net
    for {set index 1} {$index <= $repeaters} {incr index} {
      set fraction [expr {double($index) / ($repeaters + 1)}]
      set location [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      set next_net [odb::dbNet_create $block ${name}_repeat_$index]
      add_buffer [[ord::get_db] findMaster $cell] ${name}_repeater_$index $net $next_net $location
      set net $next_net
    }
    return $net
  }

  # Build a tree below a net: halve the loads until a group fits one buffer, a buffer at each
  # group's centre, repeaters on long spans
  proc tree {source_net from loads name group_size cell span} {
    set block [ord::get_db_block]
    set centre [centre $loads]
    set input_net [repeated_net $source_net $name $from $centre $cell $span]
    set output_net [odb::dbNet_create $block $name]
    add_buffer [[ord::get_db] findMaster $cell] ${name}_buffer $input_net $output_net $centre
    if {[llength $loads] <= $group_size} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output_net
      }
      return 1
    }
    set halves [split_groups $loads [expr {([llength $loads] + 1) / 2}]]
    set leaves 0
    set index 0
    foreach half $halves {
      incr leaves [tree $output_net $centre $half ${name}_$index $group_size $cell $span]
      incr index
    }
    return $leaves
  }

  # Drive an input port's loads through a buffer at the pin and a tree of buffers.
  # The flow neither buffers a port under case analysis nor repairs its net, so a static select
  # such as test_mode would otherwise reach every clock gate over one wire.
  proc input_tree {port_name group_size port_cell cell span} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set port_net [$bterm getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      error "port_buffers: $port_name has no loads"
    }

    set pin [pin_location $bterm]
    set trunk_net [odb::dbNet_create $block ${port_name}_trunk]
    add_buffer [$db findMaster $port_cell] ${port_name}_port_buffer $port_net $trunk_net $pin
    set leaves [tree $trunk_net $pin $loads ${port_name}_tree $group_size $cell $span]
    puts "port_buffers: $port_name drives [llength $loads] pins through $leaves leaf buffers"
  }

  # Put a buffer at an output port whose net has no buffer of its own
  proc output_buffer {port_name cell} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "port_buffers: $port_name has no net"
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && [llength [$net getITerms]] == 1} {
      return
    }
    set port_net [odb::dbNet_create $block [plain $port_name]_port]
    $bterm disconnect
    $bterm connect $port_net
    add_buffer [[ord::get_db] findMaster $cell] [plain $port_name]_port_buffer $net $port_net [pin_location $bterm]
    puts "port_buffers: $port_name buffered"
  }
}
