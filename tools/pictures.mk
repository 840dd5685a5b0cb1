# gcell grid of the global route, read from the router's own database for the congestion picture
$(PICTURE_DIR)/congestion_grid.txt: $(RESULTS)/5_1_grt.odb flow/congestion_grid.tcl flow/route_layers.tcl
	mkdir -p $(PICTURE_DIR)
	GRID_ODB=$< GRID_FILE=$@.part PROJECT_DIR=$(PROJECT_DIR) $(LAYOUT_SHELL) flow/congestion_grid.tcl \
		> $(PICTURE_DIR)/congestion_grid.log 2>&1 || { tail -20 $(PICTURE_DIR)/congestion_grid.log; exit 1; }
	mv $@.part $@
	grep '^congestion grid' $(PICTURE_DIR)/congestion_grid.log
