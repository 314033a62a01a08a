# Partition views

# Load one corner's libraries only, because a view written with several corners loaded takes the slow clock-to-output.
set corner $::env(RXSS_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
}

# Read the placed partition with its sign-off constraints
read_db $::env(RXSS_ODB)
read_sdc $::env(RXSS_ROOT)/constraints/rxss_chain_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Write the views
write_timing_model -library_name rxss_chain_$corner $::env(RXSS_OUT)/rxss_chain_$corner.lib
if {$corner eq "slow"} {
  source $::env(RXSS_ROOT)/flow/rxss_chain/top_lef.tcl
  write_top_lef $::env(RXSS_OUT)/rxss_chain.lef
}
puts "abstract: rxss_chain_$corner.lib written"
