# the tall derivative: release 1.2's function in a slot 1.25 times as tall as it is wide, on a floorplan of its own,
# with release 1.3's tree, Vt stage and hooks and release 1.0's constraints
include $(PROJECT_DIR)/flow/config.mk

# die 219.726 x 274.050 um: a core of 4,029 sites by 1,007 rows, four rows (1.08 um) inside the die
export DIE_AREA = 0 0 219.726 274.05
export CORE_AREA = 1.08 1.08 218.646 272.97

# The floorplan's settings, in um from the core's edges; doc/floorplan.rst derives them. The field keeps release
# 1.0's shape, so these two place it, and the east and north strips take the rest of the core.
export TALL_WEST_STRIP = 14.6
export TALL_SOUTH_STRIP = 20.0
# one spare group in each cell of at most this pitch over every strip and channel
export TALL_SPARE_PITCH = 28.0

# SLVT cells are loaded for the Vt stage only, which swaps them in by name; repair keeps to LVT and RVT
export ASAP7_USE_VT = LVT RVT SLVT

# SRAM field, pins and grid from the outline
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/hooks/tall_macros.tcl

# after global placement: spare groups, then the scan stitch; placement repair and the Vt stage after it
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/tall/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/tall/place_repair.tcl

# clock trees with the SRAM clock gates on their channel buffers
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/g1200/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/tall/cts_finish.tcl

# global route: setup repair only, release 1.0's through-bus buffers, then the Vt stage
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/tall/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/tall/grt_finish.tcl
