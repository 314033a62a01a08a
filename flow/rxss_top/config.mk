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
ifneq ($(RXSS_NETLIST_ONLY),1)
CHAIN_VIEWS = $(RXSS_ROOT)/build/rxss_chain/abstract
export ADDITIONAL_LEFS += $(CHAIN_VIEWS)/rxss_chain.lef
export ADDITIONAL_LIBS += $(CHAIN_VIEWS)/rxss_chain_slow.lib
endif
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
export DIE_AREA = 0 0 487.0 253.8
export CORE_AREA = 1.08 1.08 485.92 252.72
export MAX_ROUTING_LAYER = M7
export MIN_ROUTING_LAYER = M2
export FOOTPRINT_TCL = $(RXSS_FLOW)/rxss_top/layout.tcl
export POST_FLOORPLAN_TCL = $(RXSS_FLOW)/rxss_top/floorplan.tcl
export PDN_TCL = $(RXSS_FLOW)/rxss_top/pdn.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(RXSS_FLOW)/rxss_top/place.tcl
export POST_DETAIL_PLACE_TCL = $(RXSS_FLOW)/supply_connect.tcl
