# Partition clock balance and repair

source $::env(RXSS_FLOW)/rxss_chain/clock_branches.tcl

# Even out the branch latencies at SS with delay buffers ahead of the early gates and taps.
# The tree builder balances nothing across the branches that it was given, and the
# row gates and small stage gates reach their registers up to 100 ps before the large ones.
set pad_cell BUFx2_ASAP7_75t_L
set pad_tolerance 10.0
set pad_count 0
foreach pass {1 2 3 4} {
  estimate_parasitics -placement
  set latencies [clock_branches::branch_latencies core_clk]
  set middles {}
  dict for {head values} $latencies {
    dict set middles $head [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }

  # Hold the target at the first pass's latest branch
  if {$pass == 1} {
    set target [tcl::mathfunc::max {*}[dict values $middles]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $middles]]
  set earliest [tcl::mathfunc::min {*}[dict values $middles]]
  puts [format "cts_repair: pass %d, branch middles %.1f to %.1f ps, target %.1f ps" $pass $earliest $latest $target]

  # Count the first pad of a branch as 10 ps and every further one as 20 ps.
  # The first pad also sharpens the slow trunk edge at the gate or tap, which
  # takes back about half of its own delay.
  set padded 0
  dict for {head middle} $middles {
    set deficit [expr {$target - $middle}]
    if {$deficit <= $pad_tolerance} {
      continue
    }
    set input [clock_branches::input_of $head]
    set driver [[$input getNet] getFirstOutput]
    set has_pad [expr {$driver ne "NULL" && [string match core_clk_pad_* [[$driver getInst] getName]]}]
    if {$has_pad} {
      set buffers [expr {int(round($deficit / 20.0))}]
    } else {
      set buffers [expr {1 + int(round(($deficit - 10.0) / 20.0))}]
    }
    for {set index 0} {$index < $buffers} {incr index} {
      incr pad_count
      set input [clock_branches::input_of $head]
      clock_branches::insert_tap [$input getNet] [list $input] $pad_cell \
        core_clk_pad_$pad_count core_clk_pad_net_$pad_count
    }
    if {$buffers > 0} {
      incr padded
    }
  }
  puts "cts_repair: pass $pass padded $padded branches"
  if {$padded == 0} {
    break
  }
}
detailed_placement

# Reorder the scan chains by clock leaf, now that the leaves exist
source $::env(RXSS_FLOW)/port_buffers.tcl
source $::env(RXSS_FLOW)/scan.tcl
scan_restitch 4

# Read the constraints again now that port budgets can follow the built tree
set ::clock_tree_built 1
set ::rxss_scan_swapped 1
source $::env(RXSS_SDC_FUNC)
set_propagated_clock [all_clocks]

# Both sign-off modes hold scan_en constant, and the tester changes it only while the
# scan clock is slow, so its paths at the 1 ns core period are no setup target here.
# The flow still leaves it free so that the shift steps get their hold repair.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Repair setup and hold at both corners.
# A scan step between two clock leaves can fail hold at FF by the leaf skew alone,
# so the repair may need more buffers than the stock cap of 20% of the instances.
set count_before [llength [[ord::get_db_block] getInsts]]
repair_timing_helper -max_buffer_percent 40
puts "cts_repair: timing repair added [expr {[llength [[ord::get_db_block] getInsts]] - $count_before}] cells"
detailed_placement
check_placement -verbose

source $::env(RXSS_FLOW)/rxss_chain/report_timing.tcl
rxss_stage_summary cts
