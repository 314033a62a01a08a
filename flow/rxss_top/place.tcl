# Top placement hook

# Take the port buffers off the lane inputs, which run straight to partition pins that are buffered inside.
# Left in, they sit in the blocked partition rows and cannot be legalized. remove_buffers is not used,
# because in this step it also stripped the other buffers of the design.
set block [ord::get_db_block]
set lane_buffers {}
foreach inst [$block getInsts] {
  if {![string match input* [$inst getName]]} {
    continue
  }
  foreach bterm [[[$inst findITerm A] getNet] getBTerms] {
    if {[regexp {^(lane_|rst_lane_n)} [$bterm getName]]} {
      lappend lane_buffers [$inst getName]
    }
  }
}
foreach name $lane_buffers {
  set buffer [$block findInst $name]
  set port_net [[$buffer findITerm A] getNet]
  set buffered_net [[$buffer findITerm Y] getNet]
  foreach iterm [$buffered_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffered_net
}
puts "place: [llength $lane_buffers] lane port buffers removed"

# Stitch chains 8 to 11 from the global placement
source $::env(RXSS_FLOW)/scan.tcl
scan_stitch 4 core_clk {core_clk cfg_clk} 8
