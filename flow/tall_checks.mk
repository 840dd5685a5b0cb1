# own checks, hand-off, views and integration figures of the tall derivative
TALL_LAYOUT ?= $(FLOW_DIR)/results/asap7/shawville_cpe/tall_eco
TALL_LAYOUT_PREREQUISITES ?=
TALL_CHAINS ?= $(TALL_LAYOUT)/scan_order.txt
TALL_CHECK_BUILD ?= build/checks-$(TALL_NAME)
TALL_HANDOFF ?= build/handoff-$(TALL_NAME)
TALL_INTEGRATION_BUILD ?= build/integration-$(TALL_NAME)
TALL_FUNC_SDC = constraints/func.sdc
TALL_SHIFT_SDC = constraints/shift.sdc
TALL_LAYOUT_SDC = constraints/flow.sdc
TALL_BENCH_PERIOD = 0.941

.PHONY: checks-tall equivalence-tall handoff-tall check-views-tall compare-lef-tall integration-figures-tall \
	tall-check-faults

# Utilization and the placed design are read from the derivative's own flow results, and the final DEF of the
# layout of record in a second session. The spare check reads the final database, which keeps the dont_touch
# marks. The bench's through-bus word check runs on the final netlist, every run of the bench once. The scan capture
# loads the chains, captures once at the shift period and unloads, which takes the spare flip-flops' tied inputs.
TALL_CHECKS = $(MAKE) --no-print-directory -f tools/checks.mk CHECK_RESULTS=$(TALL_LAYOUT) \
	CHECK_BUS_NETLIST=$(TALL_LAYOUT)/6_final.v CHECK_CONFIG=$(TALL_CONFIG) \
	CHECK_FLOORPLAN_DEF=$(TALL_RESULTS)/2_floorplan.def CHECK_PLACED_DEF=$(TALL_RESULTS)/3_place.def \
	CHECK_CHAIN_DEF=$(TALL_LAYOUT)/6_final.def CHECK_FUNC_SDC=$(TALL_FUNC_SDC) CHECK_SHIFT_SDC=$(TALL_SHIFT_SDC) \
	CHECK_SPARES_DESIGN=$(TALL_LAYOUT)/6_final.odb \
	CHECK_SRAM_MODEL=$(TALL_SOURCES)/tb/models/fakeram7_256x256.sv CHECK_FOURSTATE_BENCH=$(TALL_SOURCES)/tb/fourstate_tb.sv \
	"CHECK_FOURSTATE_SOURCES=-f $(TALL_CHECK_BUILD)/fourstate/files.f" \
	CHECK_BUS_BENCH=$(TALL_SOURCES)/tb/shawville_cpe_tb.sv "CHECK_BUS_BENCH_RUNS=$(BENCH_RUNS)" \
	CHECK_BUS_BENCH_PERIOD=$(TALL_BENCH_PERIOD)

checks-tall: tall-sources $(TALL_LAYOUT_PREREQUISITES)
	@mkdir -p $(TALL_CHECK_BUILD)/fourstate
	@{ sed 's|^|$(TALL_SOURCES)/|' $(TALL_SOURCES)/rtl/files.f; ls $(TALL_SOURCES)/tb/models/*.sv; } \
	  > $(TALL_CHECK_BUILD)/fourstate/files.f
	$(TALL_CHECKS) -k checks check-spares check-scan-capture CHECK_BUILD=$(TALL_CHECK_BUILD)

# CI's check of the placed design: floorplan and chains, which the stitch after global placement has made, and the
# spread of the spare groups, from the database so that their dont_touch marks are read
TALL_PLACED_CHECKS = $(MAKE) --no-print-directory -f tools/checks.mk CHECK_BUILD=$(TALL_CHECK_BUILD)/placed \
	CHECK_CONFIG=$(TALL_CONFIG) CHECK_FLOORPLAN_DEF=$(TALL_RESULTS)/2_floorplan.def \
	CHECK_PLACED_DEF=$(TALL_RESULTS)/3_place.def CHECK_SPARES_DESIGN=$(TALL_RESULTS)/3_place.odb

.PHONY: tall-check-floorplan-placed
tall-check-floorplan-placed:
	$(TALL_PLACED_CHECKS) check-floorplan check-spares

# the routed netlist against the patched RTL as the derivative synthesizes it, with the SLVT cells of the Vt stage
TALL_CELL_LIBRARIES = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(LIB_DIR)/fakeram7_256x256.lib
TALL_EQUIVALENCE_NETLISTS ?= $(PROJECT_DIR)/$(TALL_BUILD)/equivalence-netlists
TALL_EQUIVALENCE_DIR ?= equivalence-$(TALL_NAME)

equivalence-tall: tall-synth $(TALL_LAYOUT_PREREQUISITES)
	$(MAKE) --no-print-directory -f flow/flow.mk equivalence-final FINAL=$(TALL_LAYOUT) SYNTH_DIR=$(TALL_SYNTH_DIR) \
	  EQUIVALENCE_FINAL_NETLISTS=$(TALL_EQUIVALENCE_NETLISTS) EQUIVALENCE_FINAL_DIR=$(TALL_EQUIVALENCE_DIR) \
	  "CELL_LIBRARIES=$(TALL_CELL_LIBRARIES)"

# Views as release 1.0's hand-off makes them, from release 1.0's constraints. The timing views read the functional
# SDC with flow.sdc copied beside it without set_driving_cell, because the driver's delay would otherwise be counted
# into every arc. The grade's session is used, since it reads the Liberty of the SLVT cells as well.
TALL_VIEW_SESSION = VIEW_ODB=$(TALL_LAYOUT)/6_final.odb VIEW_SPEF=$(TALL_LAYOUT)/6_final.spef \
	VIEW_OUT=$(PROJECT_DIR)/$(TALL_HANDOFF) $(LAYOUT_SHELL) flow/g1200/handoff_views.tcl

handoff-tall: $(TALL_LAYOUT_PREREQUISITES)
	rm -rf $(TALL_HANDOFF)
	mkdir -p $(TALL_HANDOFF)/work
	cp $(TALL_FUNC_SDC) $(TALL_HANDOFF)/work/func.sdc
	sed '/set_driving_cell/d' $(TALL_LAYOUT_SDC) > $(TALL_HANDOFF)/work/flow.sdc
	for corner in SS FF; do \
		VIEW_CORNER=$$corner VIEW_KIND=timing VIEW_SDC=$(TALL_HANDOFF)/work/func.sdc $(TALL_VIEW_SESSION) \
			> $(TALL_HANDOFF)/work/$$corner.log 2>&1 || { tail -20 $(TALL_HANDOFF)/work/$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
		sdc=$(TALL_FUNC_SDC); [ $$mode = func ] || sdc=$(TALL_SHIFT_SDC); \
		VIEW_CORNER=SS VIEW_KIND=$$mode VIEW_SDC=$$sdc $(TALL_VIEW_SESSION) > $(TALL_HANDOFF)/work/$$mode.log 2>&1 \
			|| { tail -20 $(TALL_HANDOFF)/work/$$mode.log; exit 1; }; \
	done
	VIEW_CORNER=SS VIEW_KIND=lef VIEW_SDC=$(TALL_FUNC_SDC) $(TALL_VIEW_SESSION) > $(TALL_HANDOFF)/work/lef.log 2>&1 \
		|| { tail -20 $(TALL_HANDOFF)/work/lef.log; exit 1; }
	cp $(TALL_LAYOUT)/6_final.gds $(TALL_HANDOFF)/shawville_cpe.gds
	cp $(TALL_LAYOUT)/6_final.v $(TALL_HANDOFF)/shawville_cpe.v
	cp $(TALL_LAYOUT)/6_final.spef $(TALL_HANDOFF)/shawville_cpe.spef
	cp $(TALL_CHAINS) $(TALL_HANDOFF)/shawville_cpe_scan_order.txt
	ls -l $(TALL_HANDOFF)

check-views-tall:
	$(MAKE) --no-print-directory -f tools/checks.mk check-views CHECK_BUILD=$(TALL_CHECK_BUILD) \
	  CHECK_VIEWS=$(TALL_HANDOFF) CHECK_VIEWS_RESULTS=$(TALL_LAYOUT) CHECK_FUNC_SDC=$(TALL_FUNC_SDC) \
	  CHECK_FUNC_SDC_SOURCE=$(TALL_LAYOUT_SDC)

# The derivative has an outline and pin positions of its own, which are listed and tabled. Port names, directions,
# layers, edges and the order of the pins along each edge are release 1.2's, and a difference there fails.
TALL_REFERENCE_LEF ?= $(ECO2_HANDOFF)/shawville_cpe.lef
TALL_LEF ?= $(TALL_HANDOFF)/shawville_cpe.lef

compare-lef-tall:
	@mkdir -p $(TALL_CHECK_BUILD)/lef
	@python3 scripts/compare_lef.py --list-placement $(TALL_REFERENCE_LEF) $(TALL_LEF) > $(TALL_CHECK_BUILD)/lef/compare.log 2>&1; \
	  status=$$?; cat $(TALL_CHECK_BUILD)/lef/compare.log; exit $$status

# The integration notes' figures from the derivative's layout, run and record, with the SLVT share of both layouts,
# set against release 1.2's. The Vt stage's SLVT cells need their Liberty in every session.
TALL_RECORD_NAME ?= shawville_cpe_tall
TALL_SIGNOFF_REPORT ?= build/signoff/shawville_cpe_tall/report.json
TALL_RELEASE_FIGURES = $(TALL_INTEGRATION_BUILD)/release-1.2.txt

integration-figures-tall:
	$(MAKE) --no-print-directory -f tools/integration.mk integration-figures INTEGRATION_BUILD=$(TALL_INTEGRATION_BUILD) \
	  INTEGRATION_RUN="$(notdir $(TALL_LAYOUT)) in build/flow of this checkout" INTEGRATION_ODB=$(TALL_LAYOUT)/6_final.odb \
	  INTEGRATION_SPEF=$(TALL_LAYOUT)/6_final.spef INTEGRATION_DEF=$(TALL_LAYOUT)/6_final.def \
	  INTEGRATION_CHAINS=$(TALL_CHAINS) INTEGRATION_RECORD=runs/signoff.csv INTEGRATION_RECORD_NAME=$(TALL_RECORD_NAME) \
	  INTEGRATION_LIMITS=signoff/shawville_cpe_tall.limits.toml \
	  INTEGRATION_SIGNOFF_REPORT=$(TALL_SIGNOFF_REPORT) \
	  INTEGRATION_SCRIPT=flow/g1200/report_integration.tcl INTEGRATION_FUNC_SDC=$(TALL_FUNC_SDC) \
	  INTEGRATION_SHIFT_SDC=$(TALL_SHIFT_SDC) INTEGRATION_FLOW_SDC=$(TALL_LAYOUT_SDC)
	$(MAKE) --no-print-directory -f tools/checks.mk check-slvt-share CHECK_BUILD=$(TALL_INTEGRATION_BUILD) \
	  CHECK_SLVT_DESIGN=$(TALL_LAYOUT)/6_final.def
	$(MAKE) --no-print-directory -f tools/checks.mk check-slvt-share CHECK_BUILD=$(TALL_INTEGRATION_BUILD)/release-1.2 \
	  CHECK_SLVT_DESIGN=$(ECO2_LAYOUT)/6_final.def
	test -f $(ECO2_INTEGRATION_BUILD)/figures.txt || $(MAKE) --no-print-directory integration-figures-eco2
	grep -h '^CHECK slvt_share' $(TALL_INTEGRATION_BUILD)/slvt_share/check.log >> $(TALL_INTEGRATION_BUILD)/figures.txt
	{ cat $(ECO2_INTEGRATION_BUILD)/figures.txt; grep -h '^CHECK slvt_share' $(TALL_INTEGRATION_BUILD)/release-1.2/slvt_share/check.log; } \
	  > $(TALL_RELEASE_FIGURES)
	python3 scripts/compare_figures.py --before "release 1.2=$(TALL_RELEASE_FIGURES)" \
	  --after "derivative=$(TALL_INTEGRATION_BUILD)/figures.txt" > $(TALL_INTEGRATION_BUILD)/comparison.txt; \
	  status=$$?; cat $(TALL_INTEGRATION_BUILD)/comparison.txt; exit $$status

# Bad inputs of what the derivative added to the checks, each expected to fail with its own messages: the placed
# design without the spare groups of the east strip, one with a spare gate of another threshold, a spare whose name
# places it in no group and a spare flip-flop clocked from its tie cell, flow settings whose die or west strip
# differs from the design's, release 1.2's LEF with another outline, two pins swapped along the west edge, a pin
# moved to another edge and a direction changed, and the scan capture with scan_en held high inside the block.
TALL_STUCK_CAPTURE_BENCH = scripts/scan_capture_tb.sv scripts/scan_en_shift_rule.sv \
	tests/cases/checks/scan_en_stuck_at_shift.sv
TALL_FAULTS = $(TALL_CHECK_BUILD)/faults
TALL_FAULT_DEF = $(TALL_RESULTS)/3_place.def
TALL_EAST_STRIP_BOX = 190 21 219.726 199.1

# $(call tall_fault,NAME,COMMAND,EXPECTED LINES, each in single quotes)
tall_fault = $(2) > $(TALL_FAULTS)/$(1).out 2>&1; status=$$?; missing=; \
	for line in $(3); do grep -qF -- "$$line" $(TALL_FAULTS)/$(1).out || missing="$$missing '$$line'"; done; \
	if [ $$status -ne 0 ] && [ -z "$$missing" ]; then echo "fault $(1): seen"; \
	else echo "fault $(1): not seen, missing$$missing (see $(TALL_FAULTS)/$(1).out)"; failed=1; fi

tall-check-faults:
	@rm -rf $(TALL_FAULTS)
	@mkdir -p $(TALL_FAULTS)
	@python3 tests/cases/checks/remove_spare_groups.py $(TALL_FAULT_DEF) $(TALL_FAULTS)/no_east_spares.def \
	  --box $(TALL_EAST_STRIP_BOX)
	@sed -e '/^ *- spare_g07_nand2_0 /s/NAND2x2_ASAP7_75t_L/NAND2x2_ASAP7_75t_SL/' -e 's/spare_g08_nand2_0 /spare_gx_nand2 /g' \
	  -e 's/( spare_g09_flop_0 CLK ) \?//' -e 's/( spare_g09_flop_0 D )/( spare_g09_flop_0 D ) ( spare_g09_flop_0 CLK )/' \
	  $(TALL_FAULT_DEF) > $(TALL_FAULTS)/bad_spares.def
	@{ cat $(TALL_CONFIG); echo 'export DIE_AREA = 0 0 245.376 245.43'; } > $(TALL_FAULTS)/other_die.mk
	@{ cat $(TALL_CONFIG); echo 'export TALL_WEST_STRIP = 33.0'; } > $(TALL_FAULTS)/other_strip.mk
	@sed -e '/^  SIZE /s/ BY .* ;/ BY 250.02 ;/' \
	  -e 's/eq_data\[0\]$$/eq_swapped/' -e 's/eq_data\[1\]$$/eq_data[0]/' -e 's/eq_swapped$$/eq_data[1]/' \
	  -e 's/ dr_ready$$/ moved_pin/' -e 's/ eq_last$$/ dr_ready/' -e 's/ moved_pin$$/ eq_last/' \
	  -e '/^  PIN dr_valid$$/,/^  END dr_valid$$/s/DIRECTION OUTPUT/DIRECTION INPUT/' \
	  $(TALL_REFERENCE_LEF) > $(TALL_FAULTS)/damaged.lef
	@failed=0; \
	$(call tall_fault,spares_removed,$(TALL_PLACED_CHECKS) check-spares CHECK_BUILD=$(TALL_FAULTS)/spares_removed \
	  CHECK_SPARES_DESIGN=$(TALL_FAULTS)/no_east_spares.def,'CHECK spares FAIL' 'from the nearest group$(comma) spare_g'); \
	$(call tall_fault,bad_spares,$(TALL_PLACED_CHECKS) check-spares CHECK_BUILD=$(TALL_FAULTS)/bad_spares \
	  CHECK_SPARES_DESIGN=$(TALL_FAULTS)/bad_spares.def,'mix: spare_g07_nand2_0 is NAND2x2_ASAP7_75t_SL$(comma) not LVT' \
	  'names: spare_gx_nand2 cannot be read' 'mix: spare_g08 holds 1 NAND2$(comma) 2 expected' \
	  'clock: spare_g09_flop_0 is clocked from'); \
	$(call tall_fault,other_die,$(TALL_PLACED_CHECKS) check-floorplan CHECK_BUILD=$(TALL_FAULTS)/other_die \
	  CHECK_CONFIG=$(TALL_FAULTS)/other_die.mk,'outline: DIE_AREA of the design is 0.000 0.000 219.726 274.050'); \
	$(call tall_fault,other_strip,$(TALL_PLACED_CHECKS) check-floorplan CHECK_BUILD=$(TALL_FAULTS)/other_strip \
	  CHECK_CONFIG=$(TALL_FAULTS)/other_strip.mk,'strips: the west strip is 14.600 um$(comma) the flow settings give TALL_WEST_STRIP = 33.0'); \
	$(call tall_fault,damaged_lef,python3 scripts/compare_lef.py --list-placement $(TALL_REFERENCE_LEF) $(TALL_FAULTS)/damaged.lef, \
	  'fail: pin dr_valid: DIRECTION OUTPUT' 'fail: order on the west edge' 'fail: pin dr_ready: on the east edge'); \
	$(call tall_fault,scan_en_stuck,$(TALL_CHECKS) check-scan-capture CHECK_BUILD=$(TALL_FAULTS)/scan_en_stuck \
	  "CHECK_SCAN_CAPTURE_BENCH=$(TALL_STUCK_CAPTURE_BENCH)",'reads after the capture exactly what a shift gives'); \
	exit $$failed
