# Flat design of both levels

# A script that sources this file names itself in $check and defines fail_run.
set root [file normalize [file dirname [info script]]/..]

# OpenROAD's hierarchical link drops the parasitics of every net that crosses a partition pin,
# while OpenSTA joins the top's and the partition's networks there, so the flat design is read in sta.
if {[info commands read_db] ne ""} {
  fail_run "read the flat design in sta, not in openroad"
}

# Select the corner and mode
if {![info exists ::env(RXSS_CORNER)] || $::env(RXSS_CORNER) ni {slow fast typical}} {
  fail_run "set RXSS_CORNER to slow, fast or typical"
}
if {![info exists ::env(RXSS_MODE)] || $::env(RXSS_MODE) ni {func shift}} {
  fail_run "set RXSS_MODE to func or shift"
}
set corner $::env(RXSS_CORNER)
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set mode $::env(RXSS_MODE)
puts "$check: $corner corner, $mode mode"

# Locate the inputs of both sign-off runs
proc input_file {path {variable ""}} {
  if {$variable ne "" && [info exists ::env($variable)]} {
    set path $::env($variable)
  }
  if {![file exists $path]} {
    fail_run "missing $path"
  }
  return [file normalize $path]
}

set chain_run $root/build/signoff/rxss_chain_full
if {[info exists ::env(RXSS_CHAIN_RUN)]} {
  set chain_run $::env(RXSS_CHAIN_RUN)
}
set top_run $root/build/signoff/rxss_top_full
if {[info exists ::env(RXSS_TOP_RUN)]} {
  set top_run $::env(RXSS_TOP_RUN)
}
set chain_netlist [input_file $chain_run/layout/final.v RXSS_CHAIN_NETLIST]
set top_netlist [input_file $top_run/layout/final.v RXSS_TOP_NETLIST]

# RXSS_NO_SPEF=1 times the netlists without wires, for work before the routed layouts exist
set with_parasitics [expr {!([info exists ::env(RXSS_NO_SPEF)] && $::env(RXSS_NO_SPEF) eq "1")}]
if {$with_parasitics} {
  set chain_spef [input_file $chain_run/parasitics/$corner_tag.spef RXSS_CHAIN_SPEF]
  set top_spef [input_file $top_run/parasitics/$corner_tag.spef RXSS_TOP_SPEF]
}

# Read the corner's libraries
# The ASAP7 libraries put timing groups on output pins, which OpenSTA warns about once per group.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib] {
    read_liberty [input_file $lib_dir/$file]
  }
}

# The SRAM has a typical view only, so every figure through a bank is an estimate.
read_liberty [input_file $lib_dir/fakeram_256x64.lib]
puts "$check: ASAP7 $corner_tag libraries, fakeram_256x64 typical view (paths through the banks are estimates)"

# Link both levels
puts "$check: partition netlist $chain_netlist"
puts "$check: top netlist $top_netlist"
read_verilog $chain_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set link_failed [catch {link_design rxss_top} link_result]
set link_messages [string trim [sta::redirect_string_end]]
if {$link_failed || $link_messages ne ""} {
  puts $link_messages
  fail_run "link_design rxss_top: $link_result"
}

# Check that every leaf cell has a timing model
set unlinked {}
set leaf_count 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaf_count
  if {[[$instance cell] liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
}
$iterator finish
if {[llength $unlinked]} {
  fail_run "[llength $unlinked] cells have no Liberty view, first [lrange $unlinked 0 4]"
}

# Find the partitions and the banks
set partitions [lsort -dictionary [lmap cell [get_cells -quiet u_chain_* -filter "ref_name == rxss_chain"] {get_full_name $cell}]]
if {$partitions ne {u_chain_0 u_chain_1 u_chain_2 u_chain_3 u_chain_4 u_chain_5 u_chain_6 u_chain_7}} {
  fail_run "rxss_chain instances are {$partitions}, expected u_chain_0 to u_chain_7"
}
set banks [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"]
if {[llength $banks] != 8} {
  fail_run "found [llength $banks] fakeram_256x64 instances, expected 8"
}
puts "$check: linked rxss_top, $leaf_count cells, 8 partitions, 8 banks"

# Read the parasitics, the top's and then each partition's under its instance
proc read_parasitics {path args} {
  upvar #0 check check
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $path} result]
  set messages [string trim [sta::redirect_string_end]]
  if {$failed} {
    fail_run "read_spef $args $path: $result"
  }
  set unread {}
  set open_ports {}
  foreach line [split $messages \n] {
    # A partition output that the top leaves open (sts_lane_reset) has no net outside to join its port node to.
    if {[regexp {^Warning 1655: .* (\S+) not connected to net (\S+)\.$} $line -> port net]} {
      set pin [get_pins -quiet $net]
      if {[llength $pin] == 1 && [$pin is_hierarchical] && [$pin net] eq "NULL"} {
        lappend open_ports $net
        continue
      }
    }
    lappend unread $line
  }
  if {[llength $unread]} {
    puts [join [lrange $unread 0 9] \n]
    fail_run "read_spef $args [file tail $path] left [llength $unread] warnings, lines not read"
  }
  if {[llength $open_ports]} {
    puts "$check: [join $open_ports ", "] open at the top, port node left out"
  }
}

# Tell whether a driver reaches a cell input or an output port
proc drives_load {driver} {
  if {[$driver net] eq "NULL"} {
    return 0
  }
  set loaded 0
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      set loaded 1
    }
  }
  $connected finish
  return $loaded
}

if {$with_parasitics} {
  puts "$check: top parasitics $top_spef"
  read_parasitics $top_spef
  puts "$check: partition parasitics $chain_spef"
  foreach partition $partitions {
    read_parasitics $chain_spef -path $partition
  }

  # Check that every driver of a load has parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set section ""
  set counts {}
  set listed {unannotated 0 partial 0}
  set missing {}
  set unloaded 0
  foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers\.} $line -> count]} {
      set section unannotated
      dict set counts $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.} $line -> count]} {
      set section partial
      dict set counts $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict incr listed $section
      set driver [get_pins -quiet $name]
      if {$section eq "unannotated" && [llength $driver] == 1 && ![drives_load $driver]} {
        incr unloaded
      } else {
        lappend missing $name
      }
    }
  }
  if {[dict size $counts] != 2 || [dict get $counts unannotated] != [dict get $listed unannotated] ||
      [dict get $counts partial] != [dict get $listed partial]} {
    fail_run "report_parasitic_annotation not understood (counts $counts, lines $listed)"
  }
  if {[llength $missing]} {
    fail_run "[llength $missing] loaded drivers without full parasitics, first [lrange $missing 0 4]"
  }
  puts "$check: parasitics on every loaded net, $unloaded drivers of no load (clkload*) have none"
} else {
  puts "$check: parasitics missing (RXSS_NO_SPEF=1), wires are not counted and nothing can pass"
}

# Time the clock gates as open by their enable in shift, ahead of the constraints. OpenSTA passes no
# rising edge through an ICG whose test enable is held at 1, which would leave every register behind it
# untimed and out of the mean clock arrival that the port delays count from. Read after the constraints,
# the mean left them out and the port reference fell on a cfg register at the end of the delay chain,
# whose early arrival is about 50 ps before the mean at FF.
if {$mode eq "shift"} {
  set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  suppress_msg 1521
  set_case_analysis 0 $gate_enables
  puts "$check: [llength $gate_enables] clock gate test enables timed at 0, so the gates pass both edges"
}

# Read the top's constraints of the mode with the tree built
unset -nocomplain ::env(RXSS_FLOW_SDC)
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_failed [catch {source $root/constraints/rxss_top_$mode.sdc} sdc_result]
set sdc_messages [string trim [sta::redirect_string_end]]
if {$sdc_failed || $sdc_messages ne ""} {
  puts $sdc_messages
  fail_run "rxss_top_$mode.sdc: $sdc_result"
}
set_propagated_clock [all_clocks]
puts "$check: constraints rxss_top_$mode.sdc, clocks propagated"

# Collect the registers that a clock tree output drives, through its buffers and clock gates
proc clock_tree_registers {root} {
  set registers {}
  set drivers [list $root]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    set loads [$driver connected_pin_iterator]
    while {[$loads has_next]} {
      set pin [$loads next]
      if {![$pin is_load] || ![$pin is_leaf]} {
        continue
      }
      set instance [$pin instance]
      set cell [[$instance cell] liberty_cell]
      if {[$cell is_buffer] || [$cell is_inverter] || [string match ICG* [$cell name]]} {
        lappend drivers {*}[get_pins -of_objects $instance -filter "direction == output"]
      } elseif {[get_property $pin is_clock]} {
        lappend registers $instance
      } else {
        fail_run "the clock tree from [get_full_name $root] reaches [get_full_name $pin], neither a buffer nor a clock pin"
      }
    }
    $loads finish
  }
  return $registers
}

# Lane-to-core crossings in shift
# The lane registers get scan_clk through the partition's scan_clk pin several hundred ps before the core
# registers get it through the top's core trunk. In shift their D pins capture nothing, and in func these
# crossings are asynchronous with hold cut, which is done here as well. The Liberty conditions these D
# hold checks on !SE, which OpenSTA leaves unread, and the scan shift simulation (make check-scan) shifts
# through every chain with the functional logic running, so a captured D would show there. Only scan flop
# D pins are cut, because the scan steps between the domains must stay timed through their lockup latches.
if {$mode eq "shift"} {
  set scan_flops {}
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ SDF*"] {
    if {[regexp {^(u_chain_\d+)/} [get_full_name $cell] -> partition]} {
      dict lappend scan_flops $partition $cell
    }
  }
  set lane_count 0
  set input_count 0
  foreach partition $partitions {
    set lane_mux [get_pins -quiet $partition/u_lane_clock_mux/u_mux/Y]
    if {[llength $lane_mux] != 1} {
      fail_run "$partition has no lane clock mux output u_lane_clock_mux/u_mux/Y"
    }
    set lane_registers {}
    foreach cell [clock_tree_registers $lane_mux] {
      dict set lane_registers $cell 1
    }
    set core_flops {}
    if {[dict exists $scan_flops $partition]} {
      foreach cell [dict get $scan_flops $partition] {
        if {![dict exists $lane_registers $cell]} {
          lappend core_flops $cell
        }
      }
    }
    if {[dict size $lane_registers] == 0 || [llength $core_flops] == 0} {
      fail_run "$partition has [dict size $lane_registers] lane registers and [llength $core_flops] other scan flops"
    }
    set core_inputs [get_pins -of_objects $core_flops -filter "lib_pin_name == D"]
    set_false_path -hold -from [dict keys $lane_registers] -to $core_inputs
    incr lane_count [dict size $lane_registers]
    incr input_count [llength $core_inputs]
  }
  puts "$check: hold cut from $lane_count lane registers to $input_count D pins of the partitions' other scan flops"
}

# Partition crossing bounds
# The top's constraints time each partition by its Liberty view, so they bound none of the crossings inside it.
# Bound them as the specification does, one core period for every crossing and 800 ps for each Gray pointer bus.
if {$mode eq "func"} {
  set first_stages [get_cells -hierarchical *stage1 -filter "ref_name !~ DFFASRHQN*"]
  set gray_registers [get_cells -hierarchical *_gray* -filter "ref_name =~ *DF*"]
  foreach partition $partitions {
    regexp {(\d+)$} $partition -> index
    set lane_clock [get_clocks lane_rclk_$index]
    set_max_delay 1000 -ignore_clock_latency -from $lane_clock -to [get_clocks core_clk]
    set_false_path -hold -from $lane_clock -to [get_clocks core_clk]

    set stages {}
    foreach cell $first_stages {
      if {[string match $partition/* [get_full_name $cell]]} {
        lappend stages $cell
      }
    }
    set pointers {}
    foreach cell $gray_registers {
      if {[string match $partition/u_elastic/write_gray* [get_full_name $cell]] ||
          [string match $partition/u_elastic/read_gray* [get_full_name $cell]]} {
        lappend pointers $cell
      }
    }

    # Bit 3 of each pointer is left in the binary pointer register, which synthesis merges it with,
    # so the sources also come from the fan-in of the Gray synchronizers.
    set gray_stages {}
    foreach cell $stages {
      if {[string match $partition/u_elastic/gray_bit*_gray_sync/stage1 [get_full_name $cell]]} {
        lappend gray_stages $cell
      }
    }
    if {[llength $gray_stages]} {
      set gray_inputs [get_pins -of_objects $gray_stages -filter "lib_pin_name == D"]
      foreach cell [get_fanin -flat -to $gray_inputs -startpoints_only -only_cells] {
        if {$cell ni $pointers} {
          lappend pointers $cell
        }
      }
    }
    if {[llength $stages] == 0 || [llength $pointers] == 0} {
      fail_run "$partition has [llength $pointers] Gray pointer registers and [llength $stages] synchronizer first stages"
    }
    set stage_inputs [get_pins -of_objects $stages -filter "lib_pin_name == D"]
    set_max_delay 800 -ignore_clock_latency -from $pointers -to $stage_inputs
    set_false_path -hold -from $pointers -to $stage_inputs
  }
  puts "$check: crossings inside the partitions bounded, 1000 ps and 800 ps on the Gray pointer buses"

  # Every transfer between core_clk and a lane clock is now bounded by set_max_delay, so the warning
  # that the two periods have no common multiple is noise.
  suppress_msg 1010
}
