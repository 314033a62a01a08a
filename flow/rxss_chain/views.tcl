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
if {$corner ne "slow"} {
  exit
}

# Write the abstract
source $::env(RXSS_ROOT)/flow/rxss_chain/top_lef.tcl
write_top_lef $::env(RXSS_OUT)/rxss_chain.lef
