# Design
export DESIGN_NAME = rxss_chain
export DESIGN_NICKNAME = rxss_chain
export PLATFORM = asap7

export VERILOG_FILES = $(RXSS_CHAIN_RTL_FILES) $(RXSS_FLOW)/asap7_wrappers.v
export SDC_FILE = $(RXSS_ROOT)/constraints/rxss_chain_func.sdc
export RXSS_SDC_FUNC = $(SDC_FILE)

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
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1.08
export MAX_ROUTING_LAYER = M6
export MIN_ROUTING_LAYER = M2
export POST_FLOORPLAN_TCL = $(RXSS_FLOW)/rxss_chain/floorplan.tcl
export FOOTPRINT_TCL = $(RXSS_FLOW)/rxss_chain/pins.tcl
export PDN_TCL = $(RXSS_FLOW)/rxss_chain/pdn.tcl

# Placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(RXSS_FLOW)/rxss_chain/place.tcl
export POST_DETAIL_PLACE_TCL = $(RXSS_FLOW)/supply_connect.tcl
