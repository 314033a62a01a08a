# Partition final report

source $::env(RXSS_FLOW)/rxss_chain/report_timing.tcl

# Read the extracted parasitics into each corner, since the stock report annotates only the first
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
rxss_stage_summary final
