# Partition global route report

source $::env(RXSS_FLOW)/rxss_chain/report_timing.tcl
rxss_stage_summary global_route
