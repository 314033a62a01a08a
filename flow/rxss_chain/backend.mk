# Partition back end

include $(RXSS_FLOW)/rxss_chain/config.mk

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Reports
# The port budgets refer to register clock pins behind gates that test_mode and scan_en also reach,
# and the stock metrics report can run without end on such paths.
export SKIP_REPORT_METRICS = 1

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RXSS_FLOW)/rxss_chain/cts_tree.tcl
export POST_CTS_TCL = $(RXSS_FLOW)/rxss_chain/cts_repair.tcl

# Timing repair
# A hold margin of 10 ps covers flat timing at the top, which reads hold inside a partition
# 4 to 6 ps worse, and a few ps of drift from estimate to extraction.
export HOLD_SLACK_MARGIN = 10

# Global route
# The repair at global route works to a margin of 20% of the slew and capacitance limits, as the top's
# does: without one, 36 pins that it left at the limit's estimate read up to 335 ps once routed (release run).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_ROUTE_TCL = $(RXSS_FLOW)/rxss_chain/route_report.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(RXSS_FLOW)/rxss_chain/final_report.tcl
