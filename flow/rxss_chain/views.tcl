# Partition views

# Load one corner's libraries only, because a view written with several corners loaded takes the slow clock-to-output
set corner $::env(RXSS_CORNER)
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
source $::env(RXSS_ROOT)/scripts/asap7_corner.tcl
source $::env(RXSS_ROOT)/scripts/level_views.tcl
read_asap7_corner $corner_tag

# Write the Liberty from the routed partition and its extracted parasitics
write_timing_view rxss_chain $corner $::env(RXSS_RESULTS)/6_final.odb $::env(RXSS_RESULTS)/6_final.spef $::env(RXSS_OUT)/rxss_chain_$corner.lib
puts "views: rxss_chain_$corner.lib written"

# Write the count of core_clk registers and their mean arrival from the clock pin, from which the top's ECO
# finds the mean arrival over both levels that flat timing counts the top's port delays from
lassign $::view_core_clk name pins means
if {[dict size $means] != 1} {
  error "views: core_clk has no mean arrival at $corner"
}
set stream [open $::env(RXSS_OUT)/rxss_chain_${corner}_clock.tcl w]
puts $stream "# Written by flow/rxss_chain/views.tcl: core_clk registers of rxss_chain and their mean arrival (ps) at $corner"
puts $stream [list set rxss_chain_registers [dict size $pins]]
puts $stream [list set rxss_chain_mean_arrival [format %.3f [sta::time_sta_ui [lindex [dict values $means] 0]]]]
close $stream
puts [format "views: %d core_clk registers, mean arrival %.1f ps" [dict size $pins] [sta::time_sta_ui [lindex [dict values $means] 0]]]
if {$corner ne "slow"} {
  exit
}

# Write the abstract
source $::env(RXSS_ROOT)/flow/rxss_chain/top_lef.tcl
write_top_lef $::env(RXSS_OUT)/rxss_chain.lef
