# the 1.2 GHz grade: release 1.0's floorplan, grid and hooks, with the grade's constraints, tree and Vt stage
include $(PROJECT_DIR)/flow/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/g1200/layout.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/g1200/layout.sdc

# SLVT cells are loaded for the Vt stage only, which swaps them in by name; repair keeps to LVT and RVT
export ASAP7_USE_VT = LVT RVT SLVT

# placement repair, then the Vt stage
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/g1200/place_repair.tcl

# clock trees with the SRAM clock gates on their channel buffers
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/g1200/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/g1200/cts_finish.tcl

# global route: release 1.0's through-bus buffers, then the Vt stage
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/g1200/grt_finish.tcl
