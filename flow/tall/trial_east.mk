# Trial floorplan: the plan's fallback, the SRAM field moved east so that the west strip takes about the width that
# the east strip had and the derotator spills into the north strip's east end. Only the field's position changes.
include $(PROJECT_DIR)/flow/tall/config.mk

export TALL_WEST_STRIP = 30.0
