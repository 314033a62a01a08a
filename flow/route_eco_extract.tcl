# Route ECO of a level, extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RXSS_ECO_INPUT) 5_route.sdc

# Extract the routed level
# This session writes no database, because the extractor reorders the routed wires, and the detailed
# router then reads thousands of routed nets as broken (checkConnectivity).
source $::env(RXSS_FLOW)/route_eco_rc.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/[file rootname $::env(RXSS_ECO_OUTPUT)]_routed.spef
puts "eco_extract: done"
