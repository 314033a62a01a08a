# Top clock trunk

source $::env(RXSS_FLOW)/rxss_top/clock_edit.tcl

# Time clock wires as M5, where the router puts them, not with the platform's 51 ohm/um
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# Build the trunk of SLVT buffers, whose lower delay keeps the partition pins within 300 ps of the port
set trunk_cell BUFx16f_ASAP7_75t_SL
set repeater_cell BUFx16f_ASAP7_75t_L

# Find the clock mux and its output net
set core_mux [$block findInst u_core_clock_mux/u_mux]
set core_port [$block findBTerm core_clk]
if {$core_mux eq "NULL" || $core_port eq "NULL"} {
  error "clock_trunk: core clock mux or core_clk port not found"
}
set core_net [[$core_mux findITerm Y] getNet]

# Move the mux and its select inverter beside the core_clk pin, and give the mux a stronger AO22 to drive the trunk
$core_mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
set port_box [[lindex [$core_port getBPins] 0] getBBox]
set port_x [$port_box xMin]
set port_y [$port_box yMin]
clock_edit::place_at $core_mux [list [expr {$port_x - 6 * $dbu}] $port_y]
clock_edit::place_at [$block findInst u_core_clock_mux/u_select_inv] [list [expr {$port_x - 8 * $dbu}] $port_y]

# Take the bank clock pins off the net, to be hung on the register tree once it is built
set ::rxss_bank_clocks {}
foreach iterm [$core_net getITerms] {
  if {[[$iterm getInst] getMaster] eq "NULL"} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x64"} {
    lappend ::rxss_bank_clocks [$iterm getInst]
  }
}
foreach bank $::rxss_bank_clocks {
  [$bank findITerm clk] disconnect
}
puts "clock_trunk: [llength $::rxss_bank_clocks] bank clock pins disconnected"

# Sort the loads into partition pins and registers
set partition_pins {}
set registers {}
foreach iterm [clock_edit::loads $core_net] {
  if {[[[$iterm getInst] getMaster] getName] eq "rxss_chain"} {
    lappend partition_pins $iterm
  } else {
    lappend registers $iterm
  }
}
if {[llength $partition_pins] != 8} {
  error "clock_trunk: [llength $partition_pins] partition core_clk pins, expected 8"
}
puts "clock_trunk: core_clk drives [llength $partition_pins] partition pins and [llength $registers] registers"

# Group the partition pins west to east in fours and twos for the H-tree taps
set keyed {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  lappend keyed [list $x $y $iterm]
}
set keyed [lsort -integer -index 0 $keyed]
set spine_y [expr {([tcl::mathfunc::min {*}[lmap entry $keyed {lindex $entry 1}]] + \
                    [tcl::mathfunc::max {*}[lmap entry $keyed {lindex $entry 1}]]) / 2}]
set pairs {}
for {set index 0} {$index < 8} {incr index 2} {
  lappend pairs [list [lindex $keyed $index 2] [lindex $keyed [expr {$index + 1}] 2]]
}

# Tap positions of the H-tree, each the middle of the two below it
set quarter_x [lmap pair $pairs {clock_edit::middle_x $pair}]
set half_x [list [expr {([lindex $quarter_x 0] + [lindex $quarter_x 1]) / 2}] \
                 [expr {([lindex $quarter_x 2] + [lindex $quarter_x 3]) / 2}]]
set root_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]
puts [format "clock_trunk: root at %.1f um, halves at %.1f and %.1f um, quarters at %s um, spine at %.1f um" \
  [expr {$root_x / double($dbu)}] {*}[lmap x $half_x {expr {$x / double($dbu)}}] \
  [join [lmap x $quarter_x {format %.1f [expr {$x / double($dbu)}]}] ", "] [expr {$spine_y / double($dbu)}]]

# Feed from the mux to the root, along the top of the bank row with a repeater every 80 um or less
set bank_top [tcl::mathfunc::max {*}[lmap bank $::rxss_bank_clocks {[$bank getBBox] yMax}]]
set feed_y [expr {$bank_top + 3 * $dbu}]
set feed_start [expr {$port_x - 12 * $dbu}]
set feed_steps [expr {int(ceil(($feed_start - $root_x) / (80.0 * $dbu)))}]
set feed_net $core_net
for {set step 0} {$step < $feed_steps} {incr step} {
  set x [expr {$feed_start - $step * ($feed_start - $root_x) / $feed_steps}]
  set buffer [clock_edit::add_buffer $trunk_cell core_clk_feed_$step core_clk_feed_net_$step [list $x $feed_y]]
  [$buffer findITerm A] connect $feed_net
  set feed_net [[$buffer findITerm Y] getNet]
}

# Root and the two half taps
set root [clock_edit::add_buffer $trunk_cell core_clk_root core_clk_root_net \
  [clock_edit::clear_of_banks [list $root_x $spine_y] $::rxss_bank_clocks]]
[$root findITerm A] connect $feed_net
set quarter_taps {}
foreach half {0 1} {
  set buffer [clock_edit::add_buffer $trunk_cell core_clk_half_$half core_clk_half_net_$half \
    [clock_edit::clear_of_banks [list [lindex $half_x $half] $spine_y] $::rxss_bank_clocks]]
  [$buffer findITerm A] connect [[$root findITerm Y] getNet]
  foreach quarter [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set tap [clock_edit::add_buffer $trunk_cell core_clk_quarter_$quarter core_clk_quarter_net_$quarter \
      [clock_edit::clear_of_banks [list [lindex $quarter_x $quarter] $spine_y] $::rxss_bank_clocks]]
    [$tap findITerm A] connect [[$buffer findITerm Y] getNet]
    lappend quarter_taps $tap
  }
}

# Give every partition pin a tap of its own, just outside the pin toward the spine,
# so that the pads that balance one partition leave the others alone
set ::rxss_partition_taps {}
foreach quarter {0 1 2 3} {
  set tap_net [[[lindex $quarter_taps $quarter] findITerm Y] getNet]
  foreach iterm [lindex $pairs $quarter] {
    set partition [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set y [expr {$y < $spine_y ? $y + 3 * $dbu : $y - 3 * $dbu}]
    set tap [clock_edit::add_buffer $trunk_cell core_clk_tap_[$partition getName] core_clk_tap_net_[$partition getName] \
      [clock_edit::clear_of_banks [list $x $y] $::rxss_bank_clocks]]
    [$tap findITerm A] connect $tap_net
    $iterm disconnect
    $iterm connect [[$tap findITerm Y] getNet]
    lappend ::rxss_partition_taps $tap
  }
}
puts "clock_trunk: [llength $::rxss_partition_taps] partition taps"

# Hang every top register on one head at the root, so that register to register paths
# share the trunk down to the tree that is built below it
set head [clock_edit::add_buffer $repeater_cell core_clk_register_head core_clk_registers \
  [clock_edit::clear_of_banks [list $root_x [expr {$spine_y + 2 * $dbu}]] $::rxss_bank_clocks]]
[$head findITerm A] connect [[$root findITerm Y] getNet]
set head_net [[$head findITerm Y] getNet]
foreach iterm $registers {
  $iterm disconnect
  $iterm connect $head_net
}
set ::rxss_register_head $head
puts "clock_trunk: [$head getName] drives [llength $registers] registers"

# Buffer scan_clk along the spine to the partitions and the core mux.
# In mode shift it clocks every register, and left alone it is one 700 um net on the port's driver.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_loads {}
foreach iterm [clock_edit::loads $scan_net] {
  if {[[$iterm getInst] getName] ne "u_cfg_clock_mux/u_mux"} {
    lappend scan_loads $iterm
  }
}
set scan_steps [expr {int(ceil(($port_x - 10 * $dbu) / (100.0 * $dbu)))}]
set scan_x {}
set scan_nets {}
set previous $scan_net
for {set step 0} {$step <= $scan_steps} {incr step} {
  set x [expr {10 * $dbu + $step * ($port_x - 20 * $dbu) / $scan_steps}]
  set buffer [clock_edit::add_buffer $repeater_cell scan_clk_spine_$step scan_clk_spine_net_$step \
    [clock_edit::clear_of_banks [list $x [expr {$spine_y - 2 * $dbu}]] $::rxss_bank_clocks]]
  [$buffer findITerm A] connect $previous
  set previous [[$buffer findITerm Y] getNet]
  lappend scan_x $x
  lappend scan_nets $previous
}
foreach iterm $scan_loads {
  lassign [$iterm getAvgXY] found x y
  set nearest 0
  for {set step 1} {$step <= $scan_steps} {incr step} {
    if {abs($x - [lindex $scan_x $step]) < abs($x - [lindex $scan_x $nearest])} {
      set nearest $step
    }
  }
  $iterm disconnect
  $iterm connect [lindex $scan_nets $nearest]
}
puts "clock_trunk: scan_clk spine of [expr {$scan_steps + 1}] repeaters to [llength $scan_loads] pins"

# Legalize the trunk before the tree builder reads its positions
detailed_placement

# Build trees only below the register head and the cfg_clk mux, and leave the trunk as placed.
# The names go as one string, because the tree builder splits at spaces.
set tree_nets [list [$head_net getName]]
lappend tree_nets [[[[$block findInst u_cfg_clock_mux/u_mux] findITerm Y] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -apply_ndr none \
  -clk_nets [join $tree_nets " "]]
puts "clock_trunk: tree nets [join $tree_nets {, }]"
