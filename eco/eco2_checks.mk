# own checks, hand-off and views of the release 1.2 layout
ECO2_LAYOUT = build/flow/results/asap7/shawville_cpe/$(ECO2_NAME)
ECO2_CHAINS = $(ECO2_LAYOUT)/scan_order.txt
ECO2_CHECK_BUILD = build/checks-$(ECO2_NAME)
ECO2_HANDOFF = build/handoff-$(ECO2_NAME)
ECO2_INTEGRATION_BUILD = build/integration-$(ECO2_NAME)

.PHONY: checks-eco2 handoff-eco2 check-views-eco2 integration-figures-eco2 eco2-fault-structure

# As for release 1.1, utilization and the placed design are read from the released layout of record, and the
# final DEF, with the gates and their wires, in a second session of the floorplan check.
checks-eco2: eco2-sources eco2
	@mkdir -p $(ECO2_CHECK_BUILD)/fourstate
	@{ sed 's|^|$(ECO2_SOURCES)/|' $(ECO2_SOURCES)/rtl/files.f; ls $(ECO2_SOURCES)/tb/models/*.sv; } \
	  > $(ECO2_CHECK_BUILD)/fourstate/files.f
	$(MAKE) --no-print-directory -k -f tools/checks.mk checks CHECK_BUILD=$(ECO2_CHECK_BUILD) \
	  CHECK_RESULTS=$(ECO2_LAYOUT) CHECK_BUS_NETLIST=$(ECO2_LAYOUT)/6_final.v \
	  CHECK_FLOORPLAN_DEF=$(ECO_RELEASED_LAYOUT)/2_floorplan.def CHECK_PLACED_DEF=$(ECO_RELEASED_LAYOUT)/3_place.def \
	  CHECK_CHAIN_DEF=$(ECO2_LAYOUT)/6_final.def CHECK_SRAM_MODEL=$(ECO2_SOURCES)/tb/models/fakeram7_256x256.sv \
	  CHECK_FOURSTATE_BENCH=$(ECO2_SOURCES)/tb/fourstate_tb.sv \
	  "CHECK_FOURSTATE_SOURCES=-f $(ECO2_CHECK_BUILD)/fourstate/files.f"

# views
handoff-eco2: eco2
	$(MAKE) --no-print-directory -f flow/flow.mk handoff HANDOFF_PREREQUISITES= HANDOFF=$(PROJECT_DIR)/$(ECO2_HANDOFF) \
	  HANDOFF_LAYOUT=$(PROJECT_DIR)/$(ECO2_LAYOUT) HANDOFF_CHAINS=$(PROJECT_DIR)/$(ECO2_CHAINS)

check-views-eco2:
	$(MAKE) --no-print-directory -f tools/checks.mk check-views CHECK_BUILD=$(ECO2_CHECK_BUILD) \
	  CHECK_VIEWS=$(ECO2_HANDOFF) CHECK_VIEWS_RESULTS=$(ECO2_LAYOUT)

integration-figures-eco2:
	$(MAKE) --no-print-directory -f tools/integration.mk integration-figures INTEGRATION_BUILD=$(ECO2_INTEGRATION_BUILD) \
	  INTEGRATION_RUN="$(ECO2_NAME) in build/flow of this checkout" INTEGRATION_ODB=$(ECO2_LAYOUT)/6_final.odb \
	  INTEGRATION_SPEF=$(ECO2_LAYOUT)/6_final.spef INTEGRATION_DEF=$(ECO2_LAYOUT)/6_final.def \
	  INTEGRATION_CHAINS=$(ECO2_CHAINS) INTEGRATION_RECORD=runs/signoff.csv INTEGRATION_RECORD_NAME=shawville_cpe-$(ECO2_NAME) \
	  INTEGRATION_SIGNOFF_REPORT="build/signoff/shawville_cpe-$(ECO2_NAME)/report.json"

# The stage's structure check, seen to fail: run on release 1.2's own database, whose SRAM buffers are fed by the
# gates and not by a channel buffer.
ECO2_FAULT = $(PROJECT_DIR)/$(ECO2_BUILD)/fault-structure
eco2-fault-structure:
	rm -rf $(ECO2_FAULT)
	mkdir -p $(ECO2_FAULT)
	$(ECO1_SETTINGS) RESULTS_DIR=$(ECO2_FAULT) REPORTS_DIR=$(ECO2_FAULT) ECO_ODB=$(ECO2)/6_final.odb ECO_SPEF=$(ECO2)/6_final.spef \
		$(LAYOUT_SHELL) flow/eco2.tcl > $(ECO2_FAULT)/eco2.log 2>&1; \
		status=$$?; grep -h "is not fed by a channel buffer" $(ECO2_FAULT)/eco2.log; \
		if [ $$status -ne 0 ] && grep -q "is not fed by a channel buffer" $(ECO2_FAULT)/eco2.log; \
		then echo "fault structure: seen"; else echo "fault structure: not seen"; exit 1; fi
