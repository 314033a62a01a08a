# Partition clock tree structure

source $::env(RXSS_FLOW)/rxss_chain/clock_branches.tcl

# Time clock wires as M5, where the router puts them, not with the platform's 51 ohm/um.
# The setting holds for one corner at a time.
foreach scene [sta::scenes] {
  set_wire_rc -clock -layer M5 -corner $scene
}

set block [ord::get_db_block]

# Split each correlator stage gate into copies of at most this many registers.
# One ICGx1 ahead of 3,900 registers spread over the whole partition needs a
# four-level subtree, which alone misses the 250 ps insertion budget; copies
# with their own enable take three levels each.
set gate_share 1000
set gate_cell [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach gate [$block getInsts] {
  if {[string match *u_stage_gate/u_icg [$gate getName]]} {
    $gate swapMaster $gate_cell
    set copies [clock_branches::clone_gate $gate $gate_share]
    puts "cts_tree: [$gate getName] split into $copies"
  }
}

# Sort the core_clk loads
set core_net [[$block findBTerm core_clk] getNet]
set stage_gates {}
set row_gates {}
set registers {}
foreach iterm [clock_branches::loads $core_net] {
  set name [[$iterm getInst] getName]
  if {[string match *u_stage_gate/* $name]} {
    lappend stage_gates $iterm
  } elseif {[string match *u_row_gate/* $name]} {
    lappend row_gates $iterm
  } else {
    lappend registers $iterm
  }
}
puts "cts_tree: core_clk drives [llength $stage_gates] stage gates, [llength $row_gates] row gates, [llength $registers] registers"

# Make the deskew row gates ICGx4 as well
foreach iterm $row_gates {
  [$iterm getInst] swapMaster $gate_cell
}

# Hang the ungated registers and the row gates on two taps each.
# BUFx16f is left out of the tree builder's list, which would otherwise skip any net that it drives.
set tap_cell BUFx16f_ASAP7_75t_L
set taps {}
set index 0
foreach group [clock_branches::bisect $registers 2] {
  lappend taps [clock_branches::insert_tap $core_net $group $tap_cell core_clk_register_tap_$index core_clk_registers_$index]
  incr index
}
set index 0
foreach group [clock_branches::bisect $row_gates 2] {
  lappend taps [clock_branches::insert_tap $core_net $group $tap_cell core_clk_row_tap_$index core_clk_rows_$index]
  incr index
}

# Drive the gates and taps from two root buffers, one for each half of the partition.
# Both sit at the core_clk pin, because the pin has no driver of its own in the
# partition and an unbuffered wire to the middle of each half cost 35 ps at SS.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [[$block getCoreArea] yMin]
set index 0
foreach group [clock_branches::bisect [clock_branches::loads $core_net] 2] {
  clock_branches::insert_tap $core_net $group BUFx24_ASAP7_75t_L core_clk_root_$index core_clk_trunk_$index \
    [list $root_x $root_y]
  incr index
}

# Build the branches below the gates, the register taps and the lane clock mux.
# A row gate that drives its 33 registers unbuffered reaches 105 ps of clock slew at TT.
set branch_nets {}
foreach tap $taps {
  if {[string match *register* [$tap getName]]} {
    lappend branch_nets [[$tap findITerm Y] getNet]
  }
}
foreach gate [$block getInsts] {
  if {[string match *u_stage_gate/u_icg* [$gate getName]] || [string match *u_row_gate/u_icg [$gate getName]]} {
    lappend branch_nets [[$gate findITerm GCLK] getNet]
  }
}
lappend branch_nets [[[$block findInst u_lane_clock_mux/u_mux] findITerm Y] getNet]
set branch_names {}
foreach net $branch_nets {
  lappend branch_names [$net getName]
}
puts "cts_tree: [llength $branch_names] branch nets"

# Pass the names as one plain string, since the tree builder splits it at spaces and
# a Tcl list would brace every name that holds an escaped bracket
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
  -clk_nets [join $branch_names " "]]
