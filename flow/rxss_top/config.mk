# Design
export DESIGN_NAME = rxss_top
export DESIGN_NICKNAME = rxss_top
export PLATFORM = asap7

export VERILOG_FILES = $(RXSS_TOP_RTL_FILES) $(RXSS_FLOW)/asap7_wrappers.v
export SDC_FILE = $(RXSS_ROOT)/constraints/rxss_top_func.sdc
export RXSS_SDC_FUNC = $(SDC_FILE)

# Macros: the metric banks from the platform and the placed partition's views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SYNTH_BLACKBOXES = rxss_chain

# Keep the partition's views away from Yosys, which refuses the parameters on its instances against a Liberty cell.
# The Makefile names the views: the routed partition's, or the placed partition's abstract until those exist.
ifneq ($(RXSS_NETLIST_ONLY),1)
CHAIN_VIEWS = $(RXSS_CHAIN_VIEWS)
export ADDITIONAL_LEFS += $(CHAIN_VIEWS)/rxss_chain.lef
export ADDITIONAL_LIBS += $(CHAIN_VIEWS)/rxss_chain_slow.lib
export RXSS_CHAIN_SLOW_LIB = $(CHAIN_VIEWS)/rxss_chain_slow.lib
endif

# Timing corners for every stage after synthesis, with the banks' typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(CHAIN_VIEWS)/rxss_chain_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(CHAIN_VIEWS)/rxss_chain_fast.lib
export SYNTH_CANONICALIZE_TCL = $(RXSS_FLOW)/rxss_top/synth.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# Keep every module, so that register names stay traceable and the constraints find the crossing registers
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Leave adders to ABC's delay mapping, which reaches 1 GHz where the stock adder map does not, and map at the slow corner
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Floorplan
# Two rows of four 102.06 x 101.52 um partitions with 10 um channels, the 61 um spine and the
# 72 um PLL keep-out. The core reaches to 0.27 um of the north and south edges, so that rows for the
# lane port buffers remain between each partition and its lane pins outside the 1 um macro halo.
export DIE_AREA = 0 0 518.4 268.38
export CORE_AREA = 1.08 0.27 517.32 268.11
export MAX_ROUTING_LAYER = M7
export MIN_ROUTING_LAYER = M2
export FOOTPRINT_TCL = $(RXSS_FLOW)/rxss_top/layout.tcl
export POST_FLOORPLAN_TCL = $(RXSS_FLOW)/rxss_top/floorplan.tcl
export PDN_TCL = $(RXSS_FLOW)/rxss_top/pdn.tcl
export MACRO_ROWS_HALO_X = 1
# A smaller halo let cells crowd the banks' clock pins at their corners, where the router found no path (DRT-0255)
export MACRO_ROWS_HALO_Y = 1

# Placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(RXSS_FLOW)/rxss_top/place.tcl
export POST_DETAIL_PLACE_TCL = $(RXSS_FLOW)/supply_connect.tcl

# Clock tree: own trunk along the spine, trees below its register heads, repair once the tree is built
export PRE_CTS_TCL = $(RXSS_FLOW)/rxss_top/clock_trunk.tcl
export POST_CTS_TCL = $(RXSS_FLOW)/rxss_top/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5

# Routing
export SKIP_REPORT_METRICS = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final report and GDS
export PRE_FINAL_REPORT_TCL = $(RXSS_FLOW)/rxss_top/final_rc.tcl
export ADDITIONAL_GDS = $(RXSS_CHAIN_GDS)
# The platform ships no layout for the banks, so they stay empty cells in the GDS and black boxes at sign-off.
export GDS_ALLOW_EMPTY = fakeram_256x64
