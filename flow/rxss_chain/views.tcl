# Partition views

# Load one corner's libraries only, because a view written with several corners loaded takes the slow clock-to-output
set corner $::env(RXSS_CORNER)
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
}

# Read the routed partition and its extracted parasitics
read_db $::env(RXSS_RESULTS)/6_final.odb
read_spef $::env(RXSS_RESULTS)/6_final.spef

# Read the functional constraints without their input driving cell.
# write_timing_model would count that cell into every arc from a port (25 ps on the
# clock pin), so that the top would read hold at the partition better than it is.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(RXSS_ROOT)/constraints/rxss_chain_func.sdc
set_propagated_clock [all_clocks]

# Write the views
write_timing_model -library_name rxss_chain_$corner $::env(RXSS_OUT)/rxss_chain_$corner.lib
puts "views: rxss_chain_$corner.lib written"
if {$corner ne "slow"} {
  exit
}

# Write the abstract
source $::env(RXSS_ROOT)/flow/rxss_chain/top_lef.tcl
write_top_lef $::env(RXSS_OUT)/rxss_chain.lef
