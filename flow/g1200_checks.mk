# own checks, hand-off, views and integration figures of the 1.2 GHz grade
G1200_LAYOUT ?= $(FLOW_DIR)/results/asap7/shawville_cpe/g1200_eco
G1200_LAYOUT_PREREQUISITES ?=
G1200_CHAINS ?= $(G1200_LAYOUT)/scan_order.txt
G1200_CHECK_BUILD ?= build/checks-$(G1200_NAME)
G1200_HANDOFF ?= build/handoff-$(G1200_NAME)
G1200_INTEGRATION_BUILD ?= build/integration-$(G1200_NAME)
G1200_FUNC_SDC = constraints/g1200/func.sdc
G1200_BUDGETS_SDC = constraints/g1200/budgets.sdc
G1200_LAYOUT_SDC = constraints/g1200/layout.sdc
G1200_SHIFT_SDC = constraints/shift.sdc
G1200_BENCH_PERIOD = 0.833

.PHONY: checks-g1200 equivalence-g1200 handoff-g1200 check-views-g1200 probe-views-g1200 compare-lef-g1200 \
	integration-figures-g1200 g1200-check-faults

# The grade is placed anew on release 1.0's floorplan, so utilization and the placed design are read from its own
# flow results and the final DEF of the layout of record in a second session. The bench's through-bus word check
# runs on the final netlist at the grade's period, every run of the bench once.
G1200_CHECKS = $(MAKE) --no-print-directory -f tools/checks.mk CHECK_RESULTS=$(G1200_LAYOUT) \
	CHECK_BUS_NETLIST=$(G1200_LAYOUT)/6_final.v CHECK_CONFIG=flow/g1200/config.mk \
	CHECK_FLOORPLAN_DEF=$(G1200_RESULTS)/2_floorplan.def CHECK_PLACED_DEF=$(G1200_RESULTS)/3_place.def \
	CHECK_CHAIN_DEF=$(G1200_LAYOUT)/6_final.def CHECK_FUNC_SDC=$(G1200_FUNC_SDC) CHECK_SHIFT_SDC=$(G1200_SHIFT_SDC) \
	CHECK_SRAM_MODEL=$(G1200_SOURCES)/tb/models/fakeram7_256x256.sv CHECK_FOURSTATE_BENCH=$(G1200_SOURCES)/tb/fourstate_tb.sv \
	"CHECK_FOURSTATE_SOURCES=-f $(G1200_CHECK_BUILD)/fourstate/files.f" \
	CHECK_BUS_BENCH=$(G1200_SOURCES)/tb/shawville_cpe_tb.sv "CHECK_BUS_BENCH_RUNS=$(BENCH_RUNS)" \
	CHECK_BUS_BENCH_PERIOD=$(G1200_BENCH_PERIOD)

# The grade adds the scan capture to the checks of releases 1.0 to 1.2, because its layout times scan_en at the
# shift period.
checks-g1200: g1200-sources $(G1200_LAYOUT_PREREQUISITES)
	@mkdir -p $(G1200_CHECK_BUILD)/fourstate
	@{ sed 's|^|$(G1200_SOURCES)/|' $(G1200_SOURCES)/rtl/files.f; ls $(G1200_SOURCES)/tb/models/*.sv; } \
	  > $(G1200_CHECK_BUILD)/fourstate/files.f
	$(G1200_CHECKS) -k checks check-scan-capture CHECK_BUILD=$(G1200_CHECK_BUILD)

# the routed netlist against the patched RTL as the grade synthesizes it, with the SLVT cells of the Vt stage
G1200_CELL_LIBRARIES = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(LIB_DIR)/fakeram7_256x256.lib
G1200_EQUIVALENCE_NETLISTS ?= $(PROJECT_DIR)/$(G1200_BUILD)/equivalence-netlists
G1200_EQUIVALENCE_DIR ?= equivalence-$(G1200_NAME)

equivalence-g1200: g1200-synth $(G1200_LAYOUT_PREREQUISITES)
	$(MAKE) --no-print-directory -f flow/flow.mk equivalence-final FINAL=$(G1200_LAYOUT) SYNTH_DIR=$(G1200_SYNTH_DIR) \
	  EQUIVALENCE_FINAL_NETLISTS=$(G1200_EQUIVALENCE_NETLISTS) EQUIVALENCE_FINAL_DIR=$(G1200_EQUIVALENCE_DIR) \
	  "CELL_LIBRARIES=$(G1200_CELL_LIBRARIES)"

# Views as release 1.0's hand-off makes them, from the grade's constraints. The timing views read the functional
# SDC with its budgets copied beside it without set_driving_cell, because the driver's delay would otherwise be
# counted into every arc.
G1200_VIEW_SESSION = VIEW_ODB=$(G1200_LAYOUT)/6_final.odb VIEW_SPEF=$(G1200_LAYOUT)/6_final.spef \
	VIEW_OUT=$(PROJECT_DIR)/$(G1200_HANDOFF) $(LAYOUT_SHELL) flow/g1200/handoff_views.tcl

handoff-g1200: $(G1200_LAYOUT_PREREQUISITES)
	rm -rf $(G1200_HANDOFF)
	mkdir -p $(G1200_HANDOFF)/work
	cp $(G1200_FUNC_SDC) $(G1200_HANDOFF)/work/func.sdc
	sed '/set_driving_cell/d' $(G1200_BUDGETS_SDC) > $(G1200_HANDOFF)/work/budgets.sdc
	for corner in SS FF; do \
		VIEW_CORNER=$$corner VIEW_KIND=timing VIEW_SDC=$(G1200_HANDOFF)/work/func.sdc $(G1200_VIEW_SESSION) \
			> $(G1200_HANDOFF)/work/$$corner.log 2>&1 || { tail -20 $(G1200_HANDOFF)/work/$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
		sdc=$(G1200_FUNC_SDC); [ $$mode = func ] || sdc=$(G1200_SHIFT_SDC); \
		VIEW_CORNER=SS VIEW_KIND=$$mode VIEW_SDC=$$sdc $(G1200_VIEW_SESSION) > $(G1200_HANDOFF)/work/$$mode.log 2>&1 \
			|| { tail -20 $(G1200_HANDOFF)/work/$$mode.log; exit 1; }; \
	done
	VIEW_CORNER=SS VIEW_KIND=lef VIEW_SDC=$(G1200_FUNC_SDC) $(G1200_VIEW_SESSION) > $(G1200_HANDOFF)/work/lef.log 2>&1 \
		|| { tail -20 $(G1200_HANDOFF)/work/lef.log; exit 1; }
	cp $(G1200_LAYOUT)/6_final.gds $(G1200_HANDOFF)/shawville_cpe.gds
	cp $(G1200_LAYOUT)/6_final.v $(G1200_HANDOFF)/shawville_cpe.v
	cp $(G1200_LAYOUT)/6_final.spef $(G1200_HANDOFF)/shawville_cpe.spef
	cp $(G1200_CHAINS) $(G1200_HANDOFF)/shawville_cpe_scan_order.txt
	ls -l $(G1200_HANDOFF)

check-views-g1200:
	$(MAKE) --no-print-directory -f tools/checks.mk check-views CHECK_BUILD=$(G1200_CHECK_BUILD) \
	  CHECK_VIEWS=$(G1200_HANDOFF) CHECK_VIEWS_RESULTS=$(G1200_LAYOUT) CHECK_FUNC_SDC=$(G1200_FUNC_SDC) \
	  CHECK_FUNC_SDC_SOURCE=$(G1200_BUDGETS_SDC)

# probe of one arc of the view check on the same layout, after check-views-g1200, which leaves its constraints there
G1200_VIEW_PROBE_ARC ?= dr_ready fall setup

probe-views-g1200:
	$(MAKE) --no-print-directory -f tools/checks.mk probe-views CHECK_BUILD=$(G1200_CHECK_BUILD) \
	  CHECK_VIEWS_RESULTS=$(G1200_LAYOUT) "VIEW_PROBE_ARC=$(G1200_VIEW_PROBE_ARC)"

# The grade takes release 1.2's slot at the top: a pin or outline difference fails, any other is listed.
G1200_REFERENCE_LEF ?= $(ECO2_HANDOFF)/shawville_cpe.lef
G1200_LEF ?= $(G1200_HANDOFF)/shawville_cpe.lef

compare-lef-g1200:
	@mkdir -p $(G1200_CHECK_BUILD)/lef
	@python3 scripts/compare_lef.py $(G1200_REFERENCE_LEF) $(G1200_LEF) > $(G1200_CHECK_BUILD)/lef/compare.log 2>&1; \
	  status=$$?; cat $(G1200_CHECK_BUILD)/lef/compare.log; exit $$status

# The integration notes' figures from the grade's layout, run and record, with the SLVT share of both layouts, set
# against release 1.2's. The grade's SLVT cells need their Liberty in every session.
G1200_RECORD_NAME ?= shawville_cpe_g1200
G1200_SIGNOFF_REPORT ?= build/signoff/shawville_cpe_g1200/report.json
G1200_RELEASE_FIGURES = $(G1200_INTEGRATION_BUILD)/release-1.2.txt

integration-figures-g1200:
	$(MAKE) --no-print-directory -f tools/integration.mk integration-figures INTEGRATION_BUILD=$(G1200_INTEGRATION_BUILD) \
	  INTEGRATION_RUN="$(notdir $(G1200_LAYOUT)) in build/flow of this checkout" INTEGRATION_ODB=$(G1200_LAYOUT)/6_final.odb \
	  INTEGRATION_SPEF=$(G1200_LAYOUT)/6_final.spef INTEGRATION_DEF=$(G1200_LAYOUT)/6_final.def \
	  INTEGRATION_CHAINS=$(G1200_CHAINS) INTEGRATION_RECORD=runs/signoff.csv INTEGRATION_RECORD_NAME=$(G1200_RECORD_NAME) \
	  INTEGRATION_LIMITS=signoff/shawville_cpe_g1200.limits.toml \
	  INTEGRATION_SIGNOFF_REPORT=$(G1200_SIGNOFF_REPORT) \
	  INTEGRATION_SCRIPT=flow/g1200/report_integration.tcl INTEGRATION_FUNC_SDC=$(G1200_FUNC_SDC) \
	  INTEGRATION_SHIFT_SDC=$(G1200_SHIFT_SDC) INTEGRATION_FLOW_SDC=$(G1200_LAYOUT_SDC)
	$(MAKE) --no-print-directory -f tools/checks.mk check-slvt-share CHECK_BUILD=$(G1200_INTEGRATION_BUILD) \
	  CHECK_SLVT_DESIGN=$(G1200_LAYOUT)/6_final.def
	$(MAKE) --no-print-directory -f tools/checks.mk check-slvt-share CHECK_BUILD=$(G1200_INTEGRATION_BUILD)/release-1.2 \
	  CHECK_SLVT_DESIGN=$(ECO2_LAYOUT)/6_final.def
	test -f $(ECO2_INTEGRATION_BUILD)/figures.txt || $(MAKE) --no-print-directory integration-figures-eco2
	grep -h '^CHECK slvt_share' $(G1200_INTEGRATION_BUILD)/slvt_share/check.log >> $(G1200_INTEGRATION_BUILD)/figures.txt
	{ cat $(ECO2_INTEGRATION_BUILD)/figures.txt; grep -h '^CHECK slvt_share' $(G1200_INTEGRATION_BUILD)/release-1.2/slvt_share/check.log; } \
	  > $(G1200_RELEASE_FIGURES)
	python3 scripts/compare_figures.py --before "release 1.2=$(G1200_RELEASE_FIGURES)" \
	  --after "grade=$(G1200_INTEGRATION_BUILD)/figures.txt" > $(G1200_INTEGRATION_BUILD)/comparison.txt; \
	  status=$$?; cat $(G1200_INTEGRATION_BUILD)/comparison.txt; exit $$status

# Bad inputs of what the grade added to the checks, each expected to fail with its own message: flow settings whose
# include is missing or whose die differs from the design's, two through-bus output bits swapped in the final
# netlist, a scan_en change 1 ns before a shift edge, the scan capture with its clocks at 833 and 1,666 ps and with
# scan_en held high inside the block, and release 1.2's LEF with an outline, a pin and an obstruction changed.
G1200_FAULTS = $(G1200_CHECK_BUILD)/faults
G1200_BAD_FLUSH_BENCH = tb/scan_flush_tb.sv scripts/scan_en_shift_rule.sv tests/cases/checks/scan_en_fast_change.sv
G1200_AT_SPEED_CAPTURE_BENCH = scripts/scan_capture_tb.sv scripts/scan_en_shift_rule.sv \
	tests/cases/checks/scan_en_at_speed_capture.sv
G1200_STUCK_CAPTURE_BENCH = scripts/scan_capture_tb.sv scripts/scan_en_shift_rule.sv \
	tests/cases/checks/scan_en_stuck_at_shift.sv

# $(call g1200_fault,NAME,COMMAND,EXPECTED LINE)
g1200_fault = $(2) > $(G1200_FAULTS)/$(1).out 2>&1; \
	if [ $$? -ne 0 ] && grep -qF -- '$(3)' $(G1200_FAULTS)/$(1).out; then echo "fault $(1): seen"; \
	else echo "fault $(1): not seen (see $(G1200_FAULTS)/$(1).out)"; failed=1; fi

g1200-check-faults: g1200-sources
	@rm -rf $(G1200_FAULTS)
	@mkdir -p $(G1200_FAULTS)
	@sed 's|flow/config.mk|flow/missing.mk|' flow/g1200/config.mk > $(G1200_FAULTS)/missing_include.mk
	@{ cat flow/g1200/config.mk; echo 'export DIE_AREA = 0 0 245.376 250.02'; } > $(G1200_FAULTS)/other_die.mk
	@sed -e 's/thru_out_data\[0\]/thru_out_swapped/' -e 's/thru_out_data\[1\]/thru_out_data[0]/' \
	  -e 's/thru_out_swapped/thru_out_data[1]/' $(G1200_LAYOUT)/6_final.v > $(G1200_FAULTS)/swapped_bits.v
	@sed -e '/^  SIZE /s/ BY .* ;/ BY 250.02 ;/' \
	  -e '/^  PIN dr_valid$$/,/^  END dr_valid$$/{s/DIRECTION OUTPUT/DIRECTION INPUT/;s/LAYER M4/LAYER M5/}' \
	  -e 's/^  OBS$$/  OBS\n    LAYER SLVTN ;\n     RECT  0 0 245.376 245.43 ;/' $(G1200_REFERENCE_LEF) > $(G1200_FAULTS)/damaged.lef
	@failed=0; \
	$(call g1200_fault,missing_include,$(G1200_CHECKS) check-floorplan CHECK_BUILD=$(G1200_FAULTS)/missing_include \
	  CHECK_CONFIG=$(G1200_FAULTS)/missing_include.mk,flow/missing.mk$(comma) which cannot be read); \
	$(call g1200_fault,other_die,$(G1200_CHECKS) check-floorplan CHECK_BUILD=$(G1200_FAULTS)/other_die \
	  CHECK_CONFIG=$(G1200_FAULTS)/other_die.mk,outline: DIE_AREA of the design is 0.000 0.000 245.376 245.430); \
	$(call g1200_fault,swapped_bits,$(G1200_CHECKS) check-through-bus CHECK_BUILD=$(G1200_FAULTS)/swapped_bits \
	  CHECK_BUS_BENCH_NETLIST=$(G1200_FAULTS)/swapped_bits.v CHECK_BUS_BENCH_RUNS=test=map_change,through bus word lost or changed); \
	$(call g1200_fault,scan_en_change,$(G1200_CHECKS) check-scan-flush CHECK_BUILD=$(G1200_FAULTS)/scan_en_change \
	  "CHECK_SCAN_FLUSH_BENCH=$(G1200_BAD_FLUSH_BENCH)",1000 ps after scan_en changed); \
	$(call g1200_fault,scan_en_at_speed,$(G1200_CHECKS) check-scan-capture CHECK_BUILD=$(G1200_FAULTS)/scan_en_at_speed \
	  "CHECK_SCAN_CAPTURE_BENCH=$(G1200_AT_SPEED_CAPTURE_BENCH)",832 ps after scan_en changed); \
	$(call g1200_fault,scan_en_stuck,$(G1200_CHECKS) check-scan-capture CHECK_BUILD=$(G1200_FAULTS)/scan_en_stuck \
	  "CHECK_SCAN_CAPTURE_BENCH=$(G1200_STUCK_CAPTURE_BENCH)",reads after the capture exactly what a shift gives); \
	$(call g1200_fault,damaged_lef,python3 scripts/compare_lef.py $(G1200_REFERENCE_LEF) $(G1200_FAULTS)/damaged.lef,fail: pin dr_valid: DIRECTION OUTPUT); \
	exit $$failed
