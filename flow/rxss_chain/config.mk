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
# 58% of the placed netlist's cells (scan flops, clock gates and port buffers included, about
# 5,720 um2) gives a core of about 99.5 um square; rows of 0.27 um and sites of 0.054 um round it
# to 99.90 x 99.36 um inside a 1.08 um margin.
export DIE_AREA = 0 0 102.06 101.52
export CORE_AREA = 1.08 1.08 100.98 100.44
export MAX_ROUTING_LAYER = M6
export MIN_ROUTING_LAYER = M2
export POST_FLOORPLAN_TCL = $(RXSS_FLOW)/rxss_chain/floorplan.tcl
export FOOTPRINT_TCL = $(RXSS_FLOW)/rxss_chain/pins.tcl
export PDN_TCL = $(RXSS_FLOW)/rxss_chain/pdn.tcl

# Placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(RXSS_FLOW)/rxss_chain/place.tcl
export POST_DETAIL_PLACE_TCL = $(RXSS_FLOW)/supply_connect.tcl
