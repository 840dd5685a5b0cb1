# release 1.4: the tall derivative, release 1.2's function on a floorplan of its own in a slot 1.25 times as tall
# as it is wide, with spare groups

TALL_NAME = tall
TALL_BUILD = build/$(TALL_NAME)
TALL_SOURCES = $(TALL_BUILD)/src
# release 1.2's patches, then the derivative's own, if any
TALL_PATCHES = $(ECO2_PATCHES) $(wildcard eco/rtl-tall.patch)
TALL_SIGNOFF_CONFIG = signoff/shawville_cpe_tall.toml
TALL_CONFIG = flow/tall/config.mk

.PHONY: tall-sources tall-model-check tall-ci tall-test tall-synth tall-floorplan tall-place tall-cts tall-route \
	tall-final tall

# patched sources, copied again only when a source or a patch changes in content
TALL_SOURCE_STAMP = $(TALL_BUILD)/src.inputs
$(TALL_SOURCE_STAMP): FORCE
	mkdir -p $(TALL_BUILD)
	sha256sum $$(git ls-files rtl tb model tests 2>/dev/null || find rtl tb model tests -type f | sort) $(TALL_PATCHES) > $@.new
	if cmp -s $@.new $@ && [ -d $(TALL_SOURCES) ]; then rm $@.new; else mv $@.new $@; fi

$(TALL_SOURCES)/.patched: $(TALL_SOURCE_STAMP)
	rm -rf $(TALL_SOURCES)
	mkdir -p $(TALL_SOURCES)
	cp -r rtl tb model tests $(TALL_SOURCES)/
	for patch in $(TALL_PATCHES); do patch -s -p1 -d $(TALL_SOURCES) < $$patch || exit 1; done
	touch $@

tall-sources: $(TALL_SOURCES)/.patched

tall-model-check: tall-sources
	cd $(TALL_SOURCES) && python3 model/test_model.py

# what CI runs for the derivative: lock, design and bench, its placement held to the constraints and the floorplan,
# then the early sign-off on the placed design
tall-ci: tall-model-check
	signoff run $(TALL_SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out build/signoff/$(TALL_NAME)-ci
	$(MAKE) --no-print-directory tall-place-checks
	signoff run $(TALL_SIGNOFF_CONFIG) --early $(TALL_RESULTS)/3_place.def --out build/signoff/$(TALL_NAME)-early

tall-test: tall-model-check
	signoff run $(TALL_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/$(TALL_NAME)-test

# synthesis for 941 ps, with release 1.0's script and constraints
TALL_SYNTH_DIR = $(PROJECT_DIR)/$(TALL_BUILD)/synth
TALL_SYNTH_STAMP = $(TALL_BUILD)/synth.inputs
$(TALL_SYNTH_STAMP): $(TALL_SOURCES)/.patched FORCE
	{ sha256sum $$(sed 's|^|$(TALL_SOURCES)/|' rtl/files.f) tools/synth.tcl constraints/flow.sdc; echo LANES=$(LANES); } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TALL_SYNTH_DIR)/shawville_cpe.v: $(TALL_SYNTH_STAMP)
	rm -rf $(TALL_SYNTH_DIR)
	mkdir -p $(TALL_SYNTH_DIR)
	sed 's|^|$(PROJECT_DIR)/$(TALL_SOURCES)/|' rtl/files.f > $(TALL_SYNTH_DIR)/files.f
	$(SYNTHESIS) $(TALL_SYNTH_DIR) $(TALL_SYNTH_DIR)/files.f $(LANES) > $(TALL_SYNTH_DIR).log 2>&1 \
		|| (tail -20 $(TALL_SYNTH_DIR).log; false)

tall-synth: $(TALL_SYNTH_DIR)/shawville_cpe.v

# the layout, in a flow variant of its own
TALL_RESULTS = $(FLOW_DIR)/results/asap7/shawville_cpe/$(TALL_NAME)
TALL_REPORTS = $(FLOW_DIR)/reports/asap7/shawville_cpe/$(TALL_NAME)
# Repair took a clock inverter (CKINVDCx20) as a repeater on the through bus, where release 1.0's bus stage, which
# turns the bus's inverter pairs into buffers, finds none past it and stops.
TALL_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL CKINVDC*
# the placement repair's dont-use list; only the scan flip-flop trial changes it
TALL_PLACE_DONT_USE = $(TALL_DONT_USE)
TALL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/$(TALL_CONFIG) WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=$(TALL_NAME) \
	PROJECT_DIR=$(PROJECT_DIR) SYNTH_DIR=$(TALL_SYNTH_DIR) NUM_CORES=8 \
	DONT_USE_CELLS="$(TALL_DONT_USE)" PLACE_DONT_USE_CELLS="$(TALL_PLACE_DONT_USE)" \
	-o $(TALL_RESULTS)/1_2_yosys.v -o $(TALL_RESULTS)/1_2_yosys.sdc

$(TALL_RESULTS)/1_2_yosys.v: $(TALL_SYNTH_DIR)/shawville_cpe.v constraints/flow.sdc
	mkdir -p $(TALL_RESULTS)
	cmp -s $(TALL_SYNTH_DIR)/shawville_cpe.v $@ || (cp $(TALL_SYNTH_DIR)/shawville_cpe.v $@ && rm -f $(TALL_RESULTS)/1_synth.odb)
	cmp -s constraints/flow.sdc $(TALL_RESULTS)/1_2_yosys.sdc || (cp constraints/flow.sdc $(TALL_RESULTS)/1_2_yosys.sdc && rm -f $(TALL_RESULTS)/1_synth.odb)

# a stage whose hooks or settings changed in content is removed, with every stage after it
TALL_STAGE_INPUTS = 2_1_floorplan:flow/config.mk,$(TALL_CONFIG),flow/scan_swap.tcl \
	2_2_floorplan_macro:flow/tall/macros.tcl,flow/pins.tcl 2_4_floorplan_pdn:flow/pdn.tcl \
	3_3_place_gp:flow/bus_regions.tcl,flow/tall/global_place.tcl,flow/tall/spares.tcl,flow/scan_stitch.tcl,constraints/flow.sdc \
	3_5_place_dp:flow/tall/place_repair.tcl,flow/g1200/vt_swap.tcl \
	4_1_cts:flow/g1200/cts_prepare.tcl,flow/tall/cts_finish.tcl,flow/scan_reorder.tcl,flow/g1200/vt_swap.tcl,tools/tools.mk \
	5_1_grt:flow/route_layers.tcl,flow/tall/grt_prepare.tcl,flow/bus_buffers.tcl,flow/tall/grt_finish.tcl,flow/g1200/vt_swap.tcl \
	6_1_fill:flow/final_rc.tcl
TALL_STAGE_SETTINGS = DONT_USE=$(TALL_DONT_USE) PLACE_DONT_USE=$(TALL_PLACE_DONT_USE)

.PHONY: tall-stale-stages
tall-stale-stages:
	@mkdir -p $(TALL_RESULTS) $(FLOW_DIR)/hooks
	@for hook in $(DATED_HOOKS); do cmp -s flow/$$hook $(FLOW_DIR)/hooks/$$hook || cp flow/$$hook $(FLOW_DIR)/hooks/$$hook; done
	@cmp -s flow/tall/macros.tcl $(FLOW_DIR)/hooks/tall_macros.tcl || cp flow/tall/macros.tcl $(FLOW_DIR)/hooks/tall_macros.tcl
	@for entry in $(TALL_STAGE_INPUTS); do \
		stage=$(TALL_RESULTS)/$${entry%%:*}; \
		hash=$$({ sha256sum $$(echo $${entry#*:} | tr , ' '); echo '$(TALL_STAGE_SETTINGS)'; } | sha256sum | cut -d' ' -f1); \
		if [ -f $$stage.odb ] && [ "$$(cat $$stage.inputs 2>/dev/null)" != "$$hash" ]; then \
			echo "inputs of $${entry%%:*} changed: redo it and what follows"; rm -f $$stage.odb; \
		fi; \
		echo $$hash > $$stage.inputs; \
	done

tall-floorplan: $(TALL_RESULTS)/1_2_yosys.v tall-stale-stages
	$(TALL_ORFS) floorplan
	[ $(TALL_RESULTS)/2_floorplan.def -nt $(TALL_RESULTS)/2_floorplan.odb ] || \
		VIEW_ODB=$(TALL_RESULTS)/2_floorplan.odb $(LAYOUT_SHELL) flow/write_views.tcl > $(TALL_RESULTS)/2_floorplan.views.log 2>&1

tall-place: tall-floorplan
	$(TALL_ORFS) place
	[ $(TALL_RESULTS)/3_place.def -nt $(TALL_RESULTS)/3_place.odb ] || \
		VIEW_ODB=$(TALL_RESULTS)/3_place.odb VIEW_NETLIST=1 $(LAYOUT_SHELL) flow/write_views.tcl > $(TALL_RESULTS)/3_place.views.log 2>&1

# the placed design held to the layout's, functional and shift constraints, its macros and supplies, and the floorplan
.PHONY: tall-place-checks
tall-place-checks: tall-place
	for sdc in flow func shift; do \
		CHECK_ODB=$(TALL_RESULTS)/3_place.odb CHECK_SDC=constraints/$$sdc.sdc \
		$(LAYOUT_SHELL) flow/check_constraints.tcl > $(TALL_RESULTS)/check_$$sdc.log 2>&1 \
		|| { tail -20 $(TALL_RESULTS)/check_$$sdc.log; exit 1; }; \
	done
	CHECK_ODB=$(TALL_RESULTS)/3_place.odb $(LAYOUT_SHELL) flow/check_placed.tcl > $(TALL_RESULTS)/check_placed.log 2>&1 \
		|| { grep 'check failed' $(TALL_RESULTS)/check_placed.log; tail -3 $(TALL_RESULTS)/check_placed.log; exit 1; }
	$(MAKE) --no-print-directory tall-check-floorplan-placed

tall-cts: tall-place
	$(TALL_ORFS) cts

tall-route: tall-cts
	$(TALL_ORFS) route

tall-final: tall-route
	$(TALL_ORFS) finish

# ECO stage on the routed database, for what the final extraction still finds; its result is the layout of record.
# It judges the functional mode as sign-off does, with scan_en held low. With scan_en free the timer read some ends
# far better (a full adder's arc into the phase unit's first vector stage: +26.9 ps of hold at FF, against +10.5 ps
# with scan_en low). Shift paths were repaired in the tree stage. A second round then judges the paths from
# scan_en, which only the layout's constraints time, on the extracted result of the first: after the first round
# alone they kept +4.8 ps of hold at FF, against release 1.0's +32.3 ps, on which the top may change scan_en
# within its budget at the functional clock.
TALL_FINAL = $(FLOW_DIR)/results/asap7/shawville_cpe/$(TALL_NAME)_eco
TALL_FINAL_REPORTS = $(FLOW_DIR)/reports/asap7/shawville_cpe/$(TALL_NAME)_eco
TALL_FILL = $(G1200_FILL)
TALL_ECO_STAMP = $(FLOW_DIR)/$(TALL_NAME)_eco.inputs
$(TALL_ECO_STAMP): FORCE
	mkdir -p $(dir $@)
	{ sha256sum $(TALL_RESULTS)/6_final.odb $(TALL_RESULTS)/6_final.spef flow/tall/eco.tcl flow/sram_pin_ends.tcl \
		flow/route_layers.tcl constraints/func.sdc constraints/flow.sdc; \
		echo 'FILL=$(TALL_FILL) $(TALL_STAGE_SETTINGS)'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TALL_FINAL)/6_final.gds: $(TALL_ECO_STAMP)
	rm -rf $(TALL_FINAL) $(FLOW_DIR)/logs/asap7/shawville_cpe/$(TALL_NAME)_eco $(TALL_FINAL_REPORTS)
	mkdir -p $(TALL_FINAL) $(TALL_FINAL_REPORTS)
	ECO_ODB=$(TALL_RESULTS)/6_final.odb ECO_SDC=$(PROJECT_DIR)/constraints/func.sdc ECO_SPEF=$(TALL_RESULTS)/6_final.spef \
		RESULTS_DIR=$(TALL_FINAL) REPORTS_DIR=$(TALL_FINAL_REPORTS) PROJECT_DIR=$(PROJECT_DIR) \
		DONT_USE_CELLS="$(TALL_DONT_USE)" FILL_CELLS="$(TALL_FILL)" \
		$(LAYOUT_SHELL) flow/tall/eco.tcl > $(TALL_FINAL)/eco.log 2>&1 || { tail -20 $(TALL_FINAL)/eco.log; exit 1; }
	grep '^eco' $(TALL_FINAL)/eco.log
	$(TALL_ORFS) FLOW_VARIANT=$(TALL_NAME)_eco do-6_report do-gds
	ECO_ODB=$(TALL_FINAL)/6_final.odb ECO_SDC=$(PROJECT_DIR)/constraints/flow.sdc ECO_SPEF=$(TALL_FINAL)/6_final.spef \
		ECO_FROM=scan_en RESULTS_DIR=$(TALL_FINAL) REPORTS_DIR=$(TALL_FINAL_REPORTS) PROJECT_DIR=$(PROJECT_DIR) \
		DONT_USE_CELLS="$(TALL_DONT_USE)" FILL_CELLS="$(TALL_FILL)" \
		$(LAYOUT_SHELL) flow/tall/eco.tcl > $(TALL_FINAL)/eco_scan_en.log 2>&1 || { tail -20 $(TALL_FINAL)/eco_scan_en.log; exit 1; }
	grep '^eco' $(TALL_FINAL)/eco_scan_en.log
	$(TALL_ORFS) FLOW_VARIANT=$(TALL_NAME)_eco do-6_report do-gds
	cp $(TALL_FINAL)/6_1_fill.sdc $(TALL_FINAL)/6_final.sdc
	cp $(TALL_RESULTS)/2_floorplan.def $(TALL_RESULTS)/3_place.def $(TALL_RESULTS)/scan_order.txt $(TALL_FINAL)/

tall: tall-final
	$(MAKE) --no-print-directory $(TALL_FINAL)/6_final.gds

# own checks, hand-off, views and integration figures of the derivative
TALL_LAYOUT_PREREQUISITES = tall
include flow/tall_checks.mk

# the derivative from a clean checkout: releases 1.0 to 1.2 rebuilt and checked, the derivative's layout, the whole
# sign-off, then the own checks; any of them failing fails
.PHONY: signoff-tall
signoff-tall: released-layout-eco2 tall tall-synth
	signoff run $(TALL_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
		$(MAKE) --no-print-directory checks-tall || status=1; exit $$status

# slack by path class on the placed design at SS and FF, with the layout's constraints
.PHONY: place-timing-tall
place-timing-tall:
	mkdir -p $(TALL_REPORTS)
	for corner in SS FF; do \
		REPORT_CORNER=$$corner REPORT_ODB=$(TALL_RESULTS)/3_place.odb REPORT_SDC=constraints/flow.sdc \
			$(LAYOUT_SHELL) flow/g1200/report_classes.tcl > $(TALL_REPORTS)/place_classes_$$corner.rpt 2>&1 \
			|| { tail -5 $(TALL_REPORTS)/place_classes_$$corner.rpt; exit 1; }; \
		grep '^class\|^setup misses' $(TALL_REPORTS)/place_classes_$$corner.rpt; \
	done

# slack by path class after the tree at SS, with the layout's constraints and placement parasitics
.PHONY: cts-timing-tall
cts-timing-tall:
	mkdir -p $(TALL_REPORTS)
	REPORT_CORNER=SS REPORT_ODB=$(TALL_RESULTS)/4_cts.odb REPORT_SDC=constraints/flow.sdc \
		$(LAYOUT_SHELL) flow/g1200/report_classes.tcl > $(TALL_REPORTS)/cts_classes_SS.rpt 2>&1 \
		|| { tail -5 $(TALL_REPORTS)/cts_classes_SS.rpt; exit 1; }
	grep '^class.* max \|^setup misses' $(TALL_REPORTS)/cts_classes_SS.rpt

# pictures: the placed design by unit, the routed layout, and the global route's congestion
.PHONY: picture-tall-placement picture-tall picture-tall-congestion
picture-tall-placement: doc/tall-placement.png
doc/tall-placement.png: $(TALL_RESULTS)/3_place.def flow/placement_image.tcl $(PICTURE_DIR)/placement_image_gui.tcl
	IMAGE_DEF=$< IMAGE_FILE=$(PROJECT_DIR)/$@ IMAGE_WIDTH=$(PICTURE_WIDTH) $(PICTURE_SHELL) $(PICTURE_DIR)/placement_image_gui.tcl \
		> $(PICTURE_DIR)/tall_placement_image.log 2>&1 || { tail -20 $(PICTURE_DIR)/tall_placement_image.log; exit 1; }
	grep '^placement picture' $(PICTURE_DIR)/tall_placement_image.log

picture-tall: doc/tall.png
doc/tall.png: $(TALL_FINAL)/6_final.def flow/layout_image.tcl $(PICTURE_DIR)/layout_image_gui.tcl
	IMAGE_DEF=$< IMAGE_FILE=$(PROJECT_DIR)/$@ IMAGE_WIDTH=$(PICTURE_WIDTH) $(PICTURE_SHELL) $(PICTURE_DIR)/layout_image_gui.tcl \
		> $(PICTURE_DIR)/tall_image.log 2>&1 || { tail -20 $(PICTURE_DIR)/tall_image.log; exit 1; }

picture-tall-congestion: doc/tall-congestion.png
$(PICTURE_DIR)/tall_congestion_grid.txt: $(TALL_RESULTS)/5_1_grt.odb flow/congestion_grid.tcl flow/route_layers.tcl
	mkdir -p $(PICTURE_DIR)
	GRID_ODB=$< GRID_FILE=$@.part PROJECT_DIR=$(PROJECT_DIR) $(LAYOUT_SHELL) flow/congestion_grid.tcl \
		> $(PICTURE_DIR)/tall_congestion_grid.log 2>&1 || { tail -20 $(PICTURE_DIR)/tall_congestion_grid.log; exit 1; }
	mv $@.part $@
	grep '^congestion grid' $(PICTURE_DIR)/tall_congestion_grid.log
doc/tall-congestion.png: $(PICTURE_DIR)/tall_congestion_grid.txt flow/congestion_image.py
	$(PICTURE_PYTHON) flow/congestion_image.py $< $@ $(PICTURE_WIDTH)

# the flow's final timing of release 1.2 and the derivative, one corner a session with sign-off's functional
# constraints: slack by path class and port group, the SRAM clock leads and the read registers' hold
.PHONY: final-timing-tall
final-timing-tall:
	mkdir -p $(TALL_FINAL_REPORTS)
	for corner in SS FF; do \
		REPORT_CORNER=$$corner REPORT_ODB=$(TALL_FINAL)/6_final.odb REPORT_SPEF=$(TALL_FINAL)/6_final.spef \
			REPORT_SDC=constraints/func.sdc $(LAYOUT_SHELL) flow/g1200/report_final.tcl \
			> $(TALL_FINAL_REPORTS)/final_$$corner.rpt 2>&1 || { tail -5 $(TALL_FINAL_REPORTS)/final_$$corner.rpt; exit 1; }; \
		grep '^sram\|^corner\|^clk\|^axi_clk' $(TALL_FINAL_REPORTS)/final_$$corner.rpt; \
		for release in eco2 tall_eco; do \
			for mode in func shift; do \
				REPORT_CORNER=$$corner REPORT_ODB=$(FLOW_DIR)/results/asap7/shawville_cpe/$$release/6_final.odb \
					REPORT_SPEF=$(FLOW_DIR)/results/asap7/shawville_cpe/$$release/6_final.spef REPORT_SDC=constraints/$$mode.sdc \
					$(LAYOUT_SHELL) flow/g1200/report_classes.tcl > $(TALL_FINAL_REPORTS)/classes_$${release}_$${mode}_$$corner.rpt 2>&1 \
					|| { tail -5 $(TALL_FINAL_REPORTS)/classes_$${release}_$${mode}_$$corner.rpt; exit 1; }; \
			done; \
		done; \
	done

# hold buffers by the class of the end they feed, after the tree, the global route and the ECO stage, and in
# release 1.3's tree and routed databases, then the SRAM inputs behind a hold buffer in the derivative and in
# releases 1.3, 1.2 and 1.0
.PHONY: hold-buffers-tall
hold-buffers-tall:
	mkdir -p $(TALL_FINAL_REPORTS)
	for odb in $(TALL_RESULTS)/4_cts.odb $(TALL_RESULTS)/5_1_grt.odb $(TALL_FINAL)/6_final.odb \
		$(G1200_RESULTS)/4_cts.odb $(G1200_RESULTS)/6_final.odb $(G1200_FINAL)/6_final.odb; do \
		echo "== $$odb"; REPORT_ODB=$$odb $(LAYOUT_SHELL) flow/report_hold_buffers.tcl 2>&1 | grep -v '^\[\|^$$'; \
	done > $(TALL_FINAL_REPORTS)/hold_buffers.rpt
	for odb in $(TALL_FINAL)/6_final.odb $(G1200_FINAL)/6_final.odb $(ECO2)/6_final.odb $(FINAL)/6_final.odb; do \
		echo "== $$odb"; REPORT_ODB=$$odb $(LAYOUT_SHELL) flow/tall/report_sram_inputs.tcl 2>&1 | grep -v '^\[\|^$$'; \
	done >> $(TALL_FINAL_REPORTS)/hold_buffers.rpt
	cat $(TALL_FINAL_REPORTS)/hold_buffers.rpt

# the through-bus inputs' hold at FF as the tree stage, the global route and the extraction read it, in release 1.3
# and in the derivative
.PHONY: hold-trace-tall
hold-trace-tall:
	mkdir -p $(TALL_FINAL_REPORTS)
	for release in $(G1200_NAME) $(TALL_NAME); do \
		results=$(FLOW_DIR)/results/asap7/shawville_cpe/$$release; \
		TRACE_ODB=$$results/4_cts.odb TRACE_SDC=$$results/4_cts.sdc PROJECT_DIR=$(PROJECT_DIR) \
			$(LAYOUT_SHELL) flow/tall/hold_trace.tcl > $(TALL_FINAL_REPORTS)/hold_trace_$${release}_tree.log 2>&1 \
			|| { tail -5 $(TALL_FINAL_REPORTS)/hold_trace_$${release}_tree.log; exit 1; }; \
		TRACE_ODB=$$results/6_final.odb TRACE_SPEF=$$results/6_final.spef TRACE_SDC=$$results/6_final.sdc \
			PROJECT_DIR=$(PROJECT_DIR) $(LAYOUT_SHELL) flow/tall/hold_trace.tcl \
			> $(TALL_FINAL_REPORTS)/hold_trace_$${release}_extracted.log 2>&1 \
			|| { tail -5 $(TALL_FINAL_REPORTS)/hold_trace_$${release}_extracted.log; exit 1; }; \
		echo "$$release"; grep -h '^hold trace' $(TALL_FINAL_REPORTS)/hold_trace_$${release}_*.log; \
	done

# hold of the scan shift paths at FF on the extracted layouts of release 1.0, release 1.3 and the derivative
.PHONY: shift-trace-tall
shift-trace-tall:
	mkdir -p $(TALL_FINAL_REPORTS)
	for results in $(FINAL) $(G1200_FINAL) $(TALL_FINAL); do \
		echo "== $$results"; \
		TRACE_ODB=$$results/6_final.odb TRACE_SPEF=$$results/6_final.spef TRACE_SDC=$$results/6_final.sdc \
			$(LAYOUT_SHELL) flow/tall/shift_trace.tcl > $(TALL_FINAL_REPORTS)/shift_trace.log 2>&1 \
			|| { tail -5 $(TALL_FINAL_REPORTS)/shift_trace.log; exit 1; }; \
		grep '^shift trace' $(TALL_FINAL_REPORTS)/shift_trace.log || exit 1; \
	done > $(TALL_FINAL_REPORTS)/shift_trace.rpt
	cat $(TALL_FINAL_REPORTS)/shift_trace.rpt

# Trial: the placement repair may size the scan flip-flops and change their Vt, as release 1.0's did, in a flow
# variant of its own. Its final timing at SS and FF, its hold buffers by class and its shift paths are reported; its
# layout is no release.
TALL_TRIAL_NAME = tall_flopvt
TALL_TRIAL_FINAL = $(FLOW_DIR)/results/asap7/shawville_cpe/$(TALL_TRIAL_NAME)_eco
TALL_TRIAL_REPORTS = $(FLOW_DIR)/reports/asap7/shawville_cpe/$(TALL_TRIAL_NAME)_eco
.PHONY: tall-trial-flop-vt
tall-trial-flop-vt:
	$(MAKE) --no-print-directory tall TALL_NAME=$(TALL_TRIAL_NAME) "TALL_PLACE_DONT_USE=$(filter-out SDF*,$(TALL_DONT_USE))"
	mkdir -p $(TALL_TRIAL_REPORTS)
	for corner in SS FF; do \
		REPORT_CORNER=$$corner REPORT_ODB=$(TALL_TRIAL_FINAL)/6_final.odb REPORT_SPEF=$(TALL_TRIAL_FINAL)/6_final.spef \
			REPORT_SDC=constraints/func.sdc $(LAYOUT_SHELL) flow/g1200/report_final.tcl \
			> $(TALL_TRIAL_REPORTS)/final_$$corner.rpt 2>&1 || { tail -5 $(TALL_TRIAL_REPORTS)/final_$$corner.rpt; exit 1; }; \
		REPORT_CORNER=$$corner REPORT_ODB=$(TALL_TRIAL_FINAL)/6_final.odb REPORT_SPEF=$(TALL_TRIAL_FINAL)/6_final.spef \
			REPORT_SDC=constraints/func.sdc $(LAYOUT_SHELL) flow/g1200/report_classes.tcl \
			> $(TALL_TRIAL_REPORTS)/classes_func_$$corner.rpt 2>&1 || { tail -5 $(TALL_TRIAL_REPORTS)/classes_func_$$corner.rpt; exit 1; }; \
	done
	REPORT_ODB=$(TALL_TRIAL_FINAL)/6_final.odb $(LAYOUT_SHELL) flow/report_hold_buffers.tcl 2>&1 | grep -v '^\[\|^$$' \
		> $(TALL_TRIAL_REPORTS)/hold_buffers.rpt
	TRACE_ODB=$(TALL_TRIAL_FINAL)/6_final.odb TRACE_SPEF=$(TALL_TRIAL_FINAL)/6_final.spef TRACE_SDC=$(TALL_TRIAL_FINAL)/6_final.sdc \
		$(LAYOUT_SHELL) flow/tall/shift_trace.tcl > $(TALL_TRIAL_REPORTS)/shift_trace.log 2>&1 \
		|| { tail -5 $(TALL_TRIAL_REPORTS)/shift_trace.log; exit 1; }
	grep '^shift trace' $(TALL_TRIAL_REPORTS)/shift_trace.log > $(TALL_TRIAL_REPORTS)/shift_trace.rpt
	grep -h '^eco' $(TALL_TRIAL_FINAL)/eco.log $(TALL_TRIAL_FINAL)/eco_scan_en.log
	grep -h '^clk\|^axi_clk\|^corner' $(TALL_TRIAL_REPORTS)/final_SS.rpt $(TALL_TRIAL_REPORTS)/final_FF.rpt
	cat $(TALL_TRIAL_REPORTS)/hold_buffers.rpt $(TALL_TRIAL_REPORTS)/shift_trace.rpt

# Trial floorplan: the plan's fallback, with the SRAM field 15.4 um further east, built in a flow variant of its own
# through the global route and judged there: the floorplan and spare checks on its placed design, slack by class at
# SS on the placed design and after the tree, the global route's overflow and congestion, and pictures by unit and of
# congestion. Its layout is no release.
TALL_EAST_NAME = tall_east
TALL_EAST_CONFIG = flow/tall/trial_east.mk
TALL_EAST_RESULTS = $(FLOW_DIR)/results/asap7/shawville_cpe/$(TALL_EAST_NAME)
TALL_EAST_REPORTS = $(FLOW_DIR)/reports/asap7/shawville_cpe/$(TALL_EAST_NAME)
.PHONY: tall-grt tall-trial-east
tall-grt: tall-cts
	$(TALL_ORFS) grt

tall-trial-east:
	$(MAKE) --no-print-directory tall-place-checks place-timing-tall tall-grt cts-timing-tall \
		TALL_NAME=$(TALL_EAST_NAME) TALL_CONFIG=$(TALL_EAST_CONFIG)
	$(MAKE) --no-print-directory doc/tall-east-placement.png doc/tall-east-congestion.png
	for report in $(TALL_EAST_REPORTS)/congestion.rpt $(TALL_EAST_REPORTS)/congestion_post_repair_timing.rpt; do \
		echo "$$report: $$(grep -c '^violation type' $$report) gcell edges over capacity"; done

doc/tall-east-placement.png: $(TALL_EAST_RESULTS)/3_place.def flow/placement_image.tcl $(PICTURE_DIR)/placement_image_gui.tcl
	IMAGE_DEF=$< IMAGE_FILE=$(PROJECT_DIR)/$@ IMAGE_WIDTH=$(PICTURE_WIDTH) $(PICTURE_SHELL) $(PICTURE_DIR)/placement_image_gui.tcl \
		> $(PICTURE_DIR)/tall_east_placement_image.log 2>&1 || { tail -20 $(PICTURE_DIR)/tall_east_placement_image.log; exit 1; }
	grep '^placement picture' $(PICTURE_DIR)/tall_east_placement_image.log

$(PICTURE_DIR)/tall_east_congestion_grid.txt: $(TALL_EAST_RESULTS)/5_1_grt.odb flow/congestion_grid.tcl flow/route_layers.tcl
	mkdir -p $(PICTURE_DIR)
	GRID_ODB=$< GRID_FILE=$@.part PROJECT_DIR=$(PROJECT_DIR) $(LAYOUT_SHELL) flow/congestion_grid.tcl \
		> $(PICTURE_DIR)/tall_east_congestion_grid.log 2>&1 || { tail -20 $(PICTURE_DIR)/tall_east_congestion_grid.log; exit 1; }
	mv $@.part $@
	grep '^congestion grid' $(PICTURE_DIR)/tall_east_congestion_grid.log
doc/tall-east-congestion.png: $(PICTURE_DIR)/tall_east_congestion_grid.txt flow/congestion_image.py
	$(PICTURE_PYTHON) flow/congestion_image.py $< $@ $(PICTURE_WIDTH)

# where each unit was placed and how crowded the global route left each region, on the layout of record's floorplan
# and on the trial's
.PHONY: floorplan-regions-tall
floorplan-regions-tall: $(PICTURE_DIR)/tall_congestion_grid.txt $(PICTURE_DIR)/tall_east_congestion_grid.txt
	python3 scripts/floorplan_regions.py $(TALL_RESULTS)/3_place.def $(PICTURE_DIR)/tall_congestion_grid.txt
	python3 scripts/floorplan_regions.py $(TALL_EAST_RESULTS)/3_place.def $(PICTURE_DIR)/tall_east_congestion_grid.txt

# one sign-off draw of the DRC windows with another seed on the derivative's layout, and the windows that the
# record run and the seeds read
TALL_DRC_SEEDS = 2 3 4 5 6 7 8 9 10 11
TALL_DRC_RECORD ?= build/signoff/shawville_cpe_tall
tall-drc-seed%:
	signoff run $(TALL_SIGNOFF_CONFIG) --only drc --seed $* -j $(SIGNOFF_JOBS) --out build/signoff/$(TALL_NAME)-drc-seed$*

.PHONY: drc-windows-tall
drc-windows-tall:
	$${PYTHON_EXE:-python3} flow/drc_windows.py --macros $(TALL_FINAL)/6_final.def $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
		$(TALL_DRC_RECORD)/drc \
		$(foreach seed,$(TALL_DRC_SEEDS),build/signoff/$(TALL_NAME)-drc-seed$(seed)/drc)

# map of the spare groups on the layout of record
.PHONY: picture-tall-spares
picture-tall-spares: doc/tall-spares.png
doc/tall-spares.png: $(TALL_FINAL)/6_final.def flow/tall/spares_image.tcl $(PICTURE_DIR)/tall/spares_image_gui.tcl
	IMAGE_DEF=$< IMAGE_FILE=$(PROJECT_DIR)/$@ IMAGE_WIDTH=1000 $(PICTURE_SHELL) $(PICTURE_DIR)/tall/spares_image_gui.tcl \
		> $(PICTURE_DIR)/tall_spares_image.log 2>&1 || { tail -20 $(PICTURE_DIR)/tall_spares_image.log; exit 1; }
	grep '^spares picture' $(PICTURE_DIR)/tall_spares_image.log

# edge, layer and first and last position of each pin group, for the derivative and release 1.2
.PHONY: pin-groups-tall
pin-groups-tall:
	python3 scripts/pin_groups.py $(TALL_FINAL)/6_final.def
	python3 scripts/pin_groups.py $(ECO2)/6_final.def

# scan_en on clk with its 380 ps budget, placed and final, at SS and FF (ER-17); the final layout also with the
# constraints read before the parasitics, as the ECO stage and the integration figures read them
.PHONY: scan-en-timing-tall
scan-en-timing-tall:
	mkdir -p $(TALL_FINAL_REPORTS)
	for corner in SS FF; do \
		REPORT_CORNER=$$corner REPORT_ODB=$(TALL_RESULTS)/3_place.odb REPORT_SDC=constraints/flow.sdc \
			$(LAYOUT_SHELL) flow/tall/report_scan_en.tcl 2>&1 | grep '^scan_en\|rror' | sed 's/^/placed /'; \
		REPORT_CORNER=$$corner REPORT_ODB=$(TALL_FINAL)/6_final.odb REPORT_SPEF=$(TALL_FINAL)/6_final.spef \
			REPORT_SDC=constraints/flow.sdc $(LAYOUT_SHELL) flow/tall/report_scan_en.tcl 2>&1 | grep '^scan_en\|rror' | sed 's/^/final /'; \
		REPORT_CORNER=$$corner REPORT_ODB=$(TALL_FINAL)/6_final.odb REPORT_SPEF=$(TALL_FINAL)/6_final.spef REPORT_SDC_FIRST=1 \
			REPORT_SDC=constraints/flow.sdc $(LAYOUT_SHELL) flow/tall/report_scan_en.tcl 2>&1 | grep '^scan_en\|rror' \
			| sed 's/^/final, constraints read first, /'; \
	done | tee $(TALL_FINAL_REPORTS)/scan_en.rpt
