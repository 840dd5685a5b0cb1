export DESIGN_NAME = shawville_cpe
export DESIGN_NICKNAME = shawville_cpe
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(SYNTH_DIR)/shawville_cpe.v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# floorplan: 4,504 sites by 901 rows, 1.08 um inside the die
export DIE_AREA = 0 0 245.376 245.43
export CORE_AREA = 1.08 1.08 244.296 244.35
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# the floorplan takes the netlist as synthesized, and repair waits for placement
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# The flow's make redoes a stage when one of these hooks is newer than its database, so it reads copies that
# take a new date only when their content changes.
# macros and pins
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/hooks/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(WORK_HOME)/hooks/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/bus_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# corners: setup at SS, hold at SS and FF; the SRAM has one typical view, used at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree, then the SDC again and repair against the built tree
export FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15

# final report: resistance for the M8 and M9 straps
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_rc.tcl

# global route layers and their capacity, and buffers only on the through bus after the last repair
export FASTROUTE_TCL = $(WORK_HOME)/hooks/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/bus_buffers.tcl
