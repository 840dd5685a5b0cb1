# release 1.3: the 1.2 GHz grade, a new layout of release 1.2's function on release 1.0's floorplan

include tools/g1200.mk

G1200_NAME = g1200
G1200_BUILD = build/$(G1200_NAME)
G1200_SOURCES = $(G1200_BUILD)/src
# release 1.2's patches, then the grade's own, if any
G1200_PATCHES = $(ECO2_PATCHES) $(wildcard eco/rtl-g1200.patch)
G1200_SIGNOFF_CONFIG = signoff/shawville_cpe_g1200.toml

.PHONY: g1200-sources g1200-model-check g1200-ci g1200-test g1200-synth g1200-floorplan g1200-place g1200-cts \
	g1200-route g1200-final g1200

# patched sources, copied again only when a source or a patch changes in content
G1200_SOURCE_STAMP = $(G1200_BUILD)/src.inputs
$(G1200_SOURCE_STAMP): FORCE
	mkdir -p $(G1200_BUILD)
	sha256sum $$(git ls-files rtl tb model tests 2>/dev/null || find rtl tb model tests -type f | sort) $(G1200_PATCHES) > $@.new
	if cmp -s $@.new $@ && [ -d $(G1200_SOURCES) ]; then rm $@.new; else mv $@.new $@; fi

$(G1200_SOURCES)/.patched: $(G1200_SOURCE_STAMP)
	rm -rf $(G1200_SOURCES)
	mkdir -p $(G1200_SOURCES)
	cp -r rtl tb model tests $(G1200_SOURCES)/
	for patch in $(G1200_PATCHES); do patch -s -p1 -d $(G1200_SOURCES) < $$patch || exit 1; done
	touch $@

g1200-sources: $(G1200_SOURCES)/.patched

g1200-model-check: g1200-sources
	cd $(G1200_SOURCES) && python3 model/test_model.py

# what CI runs for the grade: lock, design and bench, then the early sign-off on the placed design
g1200-ci: g1200-model-check
	signoff run $(G1200_SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out build/signoff/$(G1200_NAME)-ci
	$(MAKE) --no-print-directory g1200-place
	signoff run $(G1200_SIGNOFF_CONFIG) --early $(G1200_RESULTS)/3_place.def --out build/signoff/$(G1200_NAME)-early

g1200-test: g1200-model-check
	signoff run $(G1200_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/$(G1200_NAME)-test

# synthesis for 833 ps
G1200_SYNTH_DIR = $(PROJECT_DIR)/$(G1200_BUILD)/synth
G1200_SYNTH_STAMP = $(G1200_BUILD)/synth.inputs
$(G1200_SYNTH_STAMP): $(G1200_SOURCES)/.patched FORCE
	{ sha256sum $$(sed 's|^|$(G1200_SOURCES)/|' rtl/files.f) tools/synth_g1200.tcl constraints/g1200/layout.sdc \
		constraints/g1200/budgets.sdc; echo LANES=$(LANES); } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(G1200_SYNTH_DIR)/shawville_cpe.v: $(G1200_SYNTH_STAMP)
	rm -rf $(G1200_SYNTH_DIR)
	mkdir -p $(G1200_SYNTH_DIR)
	sed 's|^|$(PROJECT_DIR)/$(G1200_SOURCES)/|' rtl/files.f > $(G1200_SYNTH_DIR)/files.f
	$(SYNTHESIS_G1200) $(G1200_SYNTH_DIR) $(G1200_SYNTH_DIR)/files.f $(LANES) > $(G1200_SYNTH_DIR).log 2>&1 \
		|| (tail -20 $(G1200_SYNTH_DIR).log; false)
	grep -E '^(cells|area|worst)' $(G1200_SYNTH_DIR)/results.txt

g1200-synth: $(G1200_SYNTH_DIR)/shawville_cpe.v

# the layout: release 1.0's flow settings and hooks under the grade's configuration, in a flow variant of its own
G1200_RESULTS = $(FLOW_DIR)/results/asap7/shawville_cpe/$(G1200_NAME)
G1200_REPORTS = $(FLOW_DIR)/reports/asap7/shawville_cpe/$(G1200_NAME)
G1200_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL
G1200_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/g1200/config.mk WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=$(G1200_NAME) \
	PROJECT_DIR=$(PROJECT_DIR) SYNTH_DIR=$(G1200_SYNTH_DIR) NUM_CORES=8 \
	DONT_USE_CELLS="$(G1200_DONT_USE)" \
	-o $(G1200_RESULTS)/1_2_yosys.v -o $(G1200_RESULTS)/1_2_yosys.sdc

$(G1200_RESULTS)/1_2_yosys.v: $(G1200_SYNTH_DIR)/shawville_cpe.v constraints/g1200/layout.sdc constraints/g1200/budgets.sdc
	mkdir -p $(G1200_RESULTS)
	cmp -s $(G1200_SYNTH_DIR)/shawville_cpe.v $@ || (cp $(G1200_SYNTH_DIR)/shawville_cpe.v $@ && rm -f $(G1200_RESULTS)/1_synth.odb)
	{ cat constraints/g1200/budgets.sdc; sed '/^source .*budgets.sdc/d' constraints/g1200/layout.sdc; } > $@.sdc
	cmp -s $@.sdc $(G1200_RESULTS)/1_2_yosys.sdc || (mv $@.sdc $(G1200_RESULTS)/1_2_yosys.sdc && rm -f $(G1200_RESULTS)/1_synth.odb)
	rm -f $@.sdc

# a stage whose hooks or settings changed in content is removed, with every stage after it
G1200_STAGE_INPUTS = 2_1_floorplan:flow/config.mk,flow/g1200/config.mk,flow/scan_swap.tcl \
	2_2_floorplan_macro:flow/macros.tcl,flow/pins.tcl 2_4_floorplan_pdn:flow/pdn.tcl \
	3_3_place_gp:flow/bus_regions.tcl,flow/scan_stitch.tcl,constraints/g1200/budgets.sdc \
	3_5_place_dp:flow/g1200/place_repair.tcl,flow/g1200/vt_swap.tcl \
	4_1_cts:flow/g1200/cts_prepare.tcl,flow/g1200/cts_finish.tcl,flow/scan_reorder.tcl,flow/g1200/vt_swap.tcl,tools/tools.mk \
	5_1_grt:flow/route_layers.tcl,flow/bus_buffers.tcl,flow/g1200/grt_finish.tcl,flow/g1200/vt_swap.tcl \
	6_1_fill:flow/final_rc.tcl
G1200_STAGE_SETTINGS = DONT_USE=$(G1200_DONT_USE)

.PHONY: g1200-stale-stages
g1200-stale-stages:
	@mkdir -p $(G1200_RESULTS) $(FLOW_DIR)/hooks
	@for hook in $(DATED_HOOKS); do cmp -s flow/$$hook $(FLOW_DIR)/hooks/$$hook || cp flow/$$hook $(FLOW_DIR)/hooks/$$hook; done
	@for entry in $(G1200_STAGE_INPUTS); do \
		stage=$(G1200_RESULTS)/$${entry%%:*}; \
		hash=$$({ sha256sum $$(echo $${entry#*:} | tr , ' '); echo '$(G1200_STAGE_SETTINGS)'; } | sha256sum | cut -d' ' -f1); \
		if [ -f $$stage.odb ] && [ "$$(cat $$stage.inputs 2>/dev/null)" != "$$hash" ]; then \
			echo "inputs of $${entry%%:*} changed: redo it and what follows"; rm -f $$stage.odb; \
		fi; \
		echo $$hash > $$stage.inputs; \
	done

g1200-floorplan: $(G1200_RESULTS)/1_2_yosys.v g1200-stale-stages
	$(G1200_ORFS) floorplan
	[ $(G1200_RESULTS)/2_floorplan.def -nt $(G1200_RESULTS)/2_floorplan.odb ] || \
		VIEW_ODB=$(G1200_RESULTS)/2_floorplan.odb $(LAYOUT_SHELL) flow/write_views.tcl > $(G1200_RESULTS)/2_floorplan.views.log 2>&1

g1200-place: g1200-floorplan
	$(G1200_ORFS) place
	[ $(G1200_RESULTS)/3_place.def -nt $(G1200_RESULTS)/3_place.odb ] || \
		VIEW_ODB=$(G1200_RESULTS)/3_place.odb VIEW_NETLIST=1 $(LAYOUT_SHELL) flow/write_views.tcl > $(G1200_RESULTS)/3_place.views.log 2>&1

g1200-cts: g1200-place
	$(G1200_ORFS) cts

g1200-route: g1200-cts
	$(G1200_ORFS) route

g1200-final: g1200-route
	$(G1200_ORFS) finish

# ECO stage on the routed database, for what the final extraction still finds; its result is the layout of record
G1200_FINAL = $(FLOW_DIR)/results/asap7/shawville_cpe/$(G1200_NAME)_eco
G1200_FINAL_REPORTS = $(FLOW_DIR)/reports/asap7/shawville_cpe/$(G1200_NAME)_eco
G1200_FILL = $(FILL) $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_SL) FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
G1200_ECO_STAMP = $(FLOW_DIR)/$(G1200_NAME)_eco.inputs
$(G1200_ECO_STAMP): FORCE
	mkdir -p $(dir $@)
	{ sha256sum $(G1200_RESULTS)/6_final.odb $(G1200_RESULTS)/6_final.spef flow/g1200/eco.tcl flow/sram_pin_ends.tcl \
		flow/route_layers.tcl constraints/g1200/layout.sdc constraints/g1200/budgets.sdc; \
		echo 'FILL=$(G1200_FILL) $(G1200_STAGE_SETTINGS)'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(G1200_FINAL)/6_final.gds: $(G1200_ECO_STAMP)
	rm -rf $(G1200_FINAL) $(FLOW_DIR)/logs/asap7/shawville_cpe/$(G1200_NAME)_eco $(G1200_FINAL_REPORTS)
	mkdir -p $(G1200_FINAL) $(G1200_FINAL_REPORTS)
	ECO_ODB=$(G1200_RESULTS)/6_final.odb ECO_SDC=$(PROJECT_DIR)/constraints/g1200/layout.sdc ECO_SPEF=$(G1200_RESULTS)/6_final.spef \
		RESULTS_DIR=$(G1200_FINAL) REPORTS_DIR=$(G1200_FINAL_REPORTS) PROJECT_DIR=$(PROJECT_DIR) \
		DONT_USE_CELLS="$(G1200_DONT_USE)" FILL_CELLS="$(G1200_FILL)" \
		$(LAYOUT_SHELL) flow/g1200/eco.tcl > $(G1200_FINAL)/eco.log 2>&1 || { tail -20 $(G1200_FINAL)/eco.log; exit 1; }
	grep '^eco' $(G1200_FINAL)/eco.log
	$(G1200_ORFS) FLOW_VARIANT=$(G1200_NAME)_eco do-6_report do-gds
	cp $(G1200_FINAL)/6_1_fill.sdc $(G1200_FINAL)/6_final.sdc
	cp $(G1200_RESULTS)/2_floorplan.def $(G1200_RESULTS)/3_place.def $(G1200_RESULTS)/scan_order.txt $(G1200_FINAL)/

g1200: g1200-final
	$(MAKE) --no-print-directory $(G1200_FINAL)/6_final.gds

# own checks, hand-off, views and integration figures of the grade
G1200_LAYOUT_PREREQUISITES = g1200
include flow/g1200_checks.mk

# Release 1.2 must rebuild to its signed-off layout, itself made on releases 1.0 and 1.1, and its final DEF is the
# start of the grade's frozen check.
RELEASED_ECO2_DEF_SHA256 = ffb5674db2ee6b542b2a1b3b9e5f04030d6274149afa395fd01e0895250cb275
.PHONY: released-layout-eco2
released-layout-eco2: released-layout-eco1
	$(MAKE) --no-print-directory eco2
	@echo "$(RELEASED_ECO2_DEF_SHA256)  $(ECO2)/6_final.def" | sha256sum --check --quiet \
		|| { echo "the rebuilt release 1.2 DEF is not the released one"; exit 1; }
	@echo "release 1.2 DEF rebuilt with SHA-256 $(RELEASED_ECO2_DEF_SHA256)"

# the grade from a clean checkout: releases 1.0 to 1.2 rebuilt and checked, the grade's layout, the whole
# sign-off, then the own checks; any of them failing fails
.PHONY: signoff-g1200
signoff-g1200: released-layout-eco2 g1200 g1200-synth
	signoff run $(G1200_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
		$(MAKE) --no-print-directory checks-g1200 || status=1; exit $$status

# the flow's final timing of releases 1.2 and the grade, one corner a session with sign-off's functional
# constraints: slack by path class and port group, the SRAM clock leads and the read registers' hold
.PHONY: final-timing-g1200
final-timing-g1200:
	mkdir -p $(G1200_FINAL_REPORTS)
	for corner in SS FF; do \
		REPORT_CORNER=$$corner REPORT_ODB=$(G1200_FINAL)/6_final.odb REPORT_SPEF=$(G1200_FINAL)/6_final.spef \
			REPORT_SDC=constraints/g1200/func.sdc $(LAYOUT_SHELL) flow/g1200/report_final.tcl \
			> $(G1200_FINAL_REPORTS)/final_$$corner.rpt 2>&1 || { tail -5 $(G1200_FINAL_REPORTS)/final_$$corner.rpt; exit 1; }; \
		grep '^sram\|^corner\|^clk\|^axi_clk' $(G1200_FINAL_REPORTS)/final_$$corner.rpt; \
		for release in eco2 g1200_eco; do \
			sdc=$$([ $$release = eco2 ] && echo constraints/func.sdc || echo constraints/g1200/func.sdc); \
			REPORT_CORNER=$$corner REPORT_ODB=$(FLOW_DIR)/results/asap7/shawville_cpe/$$release/6_final.odb \
				REPORT_SPEF=$(FLOW_DIR)/results/asap7/shawville_cpe/$$release/6_final.spef REPORT_SDC=$$sdc \
				$(LAYOUT_SHELL) flow/g1200/report_classes.tcl > $(G1200_FINAL_REPORTS)/classes_$${release}_$$corner.rpt 2>&1 \
				|| { tail -5 $(G1200_FINAL_REPORTS)/classes_$${release}_$$corner.rpt; exit 1; }; \
		done; \
	done

# slack by path class on the placed design at SS and FF, with the layout's constraints
.PHONY: place-timing-g1200
place-timing-g1200:
	mkdir -p $(G1200_REPORTS)
	for corner in SS FF; do \
		REPORT_CORNER=$$corner REPORT_ODB=$(G1200_RESULTS)/3_place.odb REPORT_SDC=constraints/g1200/layout.sdc \
			$(LAYOUT_SHELL) flow/g1200/report_classes.tcl > $(G1200_REPORTS)/place_classes_$$corner.rpt 2>&1 \
			|| { tail -5 $(G1200_REPORTS)/place_classes_$$corner.rpt; exit 1; }; \
		grep '^class\|^setup misses' $(G1200_REPORTS)/place_classes_$$corner.rpt; \
	done

# layout picture of the grade
.PHONY: picture-g1200
picture-g1200: doc/g1200.png
doc/g1200.png: $(G1200_FINAL)/6_final.def flow/layout_image.tcl $(PICTURE_DIR)/layout_image_gui.tcl
	IMAGE_DEF=$< IMAGE_FILE=$(PROJECT_DIR)/$@ IMAGE_WIDTH=$(PICTURE_WIDTH) $(PICTURE_SHELL) $(PICTURE_DIR)/layout_image_gui.tcl \
		> $(PICTURE_DIR)/g1200_image.log 2>&1 || { tail -20 $(PICTURE_DIR)/g1200_image.log; exit 1; }

# one sign-off draw of the DRC windows with another seed on the grade's layout, and the windows that the record
# run and the seeds read
G1200_DRC_SEEDS = 2 3 4 5 6 7 8 9
G1200_DRC_RECORD ?= build/signoff/shawville_cpe_g1200
g1200-drc-seed%:
	signoff run $(G1200_SIGNOFF_CONFIG) --only drc --seed $* -j $(SIGNOFF_JOBS) --out build/signoff/$(G1200_NAME)-drc-seed$*

.PHONY: drc-windows-g1200
drc-windows-g1200:
	$${PYTHON_EXE:-python3} flow/drc_windows.py $(G1200_DRC_RECORD)/drc \
		$(foreach seed,$(G1200_DRC_SEEDS),build/signoff/$(G1200_NAME)-drc-seed$(seed)/drc)

# the grade must rebuild to its signed-off layout
RELEASED_G1200_DEF_SHA256 = 9910f024de2dff1e0eb05b9a77be87316ce0abfb23c387943f8d57b6d716c51c
.PHONY: released-layout-g1200
released-layout-g1200: g1200
	@echo "$(RELEASED_G1200_DEF_SHA256)  $(G1200_FINAL)/6_final.def" | sha256sum --check --quiet \
		|| { echo "the rebuilt 1.2 GHz grade DEF is not the released one"; exit 1; }
	@echo "1.2 GHz grade DEF rebuilt with SHA-256 $(RELEASED_G1200_DEF_SHA256)"
