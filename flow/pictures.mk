# layout pictures for the documents
PICTURE_DIR = $(PROJECT_DIR)/build/pictures
PICTURE_WIDTH = 1300
PICTURE_PYTHON ?= python3
PICTURE_SHELL = FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -no_init -exit

include tools/pictures.mk

.PHONY: picture picture-placement picture-congestion
picture: doc/layout.png
picture-placement: doc/placement.png
picture-congestion: doc/congestion.png

# save_image needs the viewer, so each script runs inside it
$(PICTURE_DIR)/%_gui.tcl:
	mkdir -p $(dir $@)
	echo 'gui::show "source $(PROJECT_DIR)/flow/$*.tcl" false' > $@

# floorplan of the layout of record
doc/layout.png: $(FINAL)/6_final.def flow/layout_image.tcl $(PICTURE_DIR)/layout_image_gui.tcl
	IMAGE_DEF=$< IMAGE_FILE=$(PROJECT_DIR)/$@ IMAGE_WIDTH=$(PICTURE_WIDTH) $(PICTURE_SHELL) $(PICTURE_DIR)/layout_image_gui.tcl \
		> $(PICTURE_DIR)/layout_image.log 2>&1 || { tail -20 $(PICTURE_DIR)/layout_image.log; exit 1; }

# placement of the layout of record, coloured by unit
doc/placement.png: $(FINAL)/6_final.def flow/placement_image.tcl $(PICTURE_DIR)/placement_image_gui.tcl
	IMAGE_DEF=$< IMAGE_FILE=$(PROJECT_DIR)/$@ IMAGE_WIDTH=$(PICTURE_WIDTH) $(PICTURE_SHELL) $(PICTURE_DIR)/placement_image_gui.tcl \
		> $(PICTURE_DIR)/placement_image.log 2>&1 || { tail -20 $(PICTURE_DIR)/placement_image.log; exit 1; }
	grep '^placement picture' $(PICTURE_DIR)/placement_image.log

# congestion of the global route, from the grid that the router stored
doc/congestion.png: $(PICTURE_DIR)/congestion_grid.txt flow/congestion_image.py
	$(PICTURE_PYTHON) flow/congestion_image.py $< $@ $(PICTURE_WIDTH)

# release 1.1 change on the layout of its ECO stage, from the stage's own change list
ECO1_IMAGE_DEF = $(FLOW_DIR)/results/asap7/shawville_cpe/eco1/6_final.def
ECO1_IMAGE_CHANGE = $(FLOW_DIR)/reports/asap7/shawville_cpe/eco1/eco1_change.txt
.PHONY: picture-eco1
picture-eco1: doc/eco1.png
doc/eco1.png: $(ECO1_IMAGE_DEF) $(ECO1_IMAGE_CHANGE) flow/eco1_image.tcl $(PICTURE_DIR)/eco1_image_gui.tcl
	IMAGE_DEF=$< IMAGE_CHANGE=$(ECO1_IMAGE_CHANGE) IMAGE_FILE=$(PROJECT_DIR)/$@ IMAGE_WIDTH=$(PICTURE_WIDTH) \
		$(PICTURE_SHELL) $(PICTURE_DIR)/eco1_image_gui.tcl \
		> $(PICTURE_DIR)/eco1_image.log 2>&1 || { tail -20 $(PICTURE_DIR)/eco1_image.log; exit 1; }
	grep '^eco1 picture' $(PICTURE_DIR)/eco1_image.log

# release 1.2 change on the layout of its ECO stage, from the stage's own change list
ECO2_IMAGE_DEF = $(FLOW_DIR)/results/asap7/shawville_cpe/eco2/6_final.def
ECO2_IMAGE_CHANGE = $(FLOW_DIR)/reports/asap7/shawville_cpe/eco2/eco2_change.txt
ECO2_IMAGE_WIDTH = 1040
.PHONY: picture-eco2
picture-eco2: doc/eco2.png
doc/eco2.png: $(ECO2_IMAGE_DEF) $(ECO2_IMAGE_CHANGE) flow/eco2_image.tcl $(PICTURE_DIR)/eco2_image_gui.tcl
	IMAGE_DEF=$< IMAGE_CHANGE=$(ECO2_IMAGE_CHANGE) IMAGE_FILE=$(PROJECT_DIR)/$@ IMAGE_WIDTH=$(ECO2_IMAGE_WIDTH) \
		$(PICTURE_SHELL) $(PICTURE_DIR)/eco2_image_gui.tcl \
		> $(PICTURE_DIR)/eco2_image.log 2>&1 || { tail -20 $(PICTURE_DIR)/eco2_image.log; exit 1; }
	grep '^eco2 picture' $(PICTURE_DIR)/eco2_image.log
