# layouts and sources
ECO_RELEASED_LAYOUT ?= build/flow/results/asap7/shawville_cpe/eco
ECO_LAYOUT ?= build/flow/results/asap7/shawville_cpe/$(ECO_NAME)
ECO_CHAINS ?= $(ECO_LAYOUT)/scan_order.txt
ECO_LAYOUT_PREREQUISITES ?= eco1
ECO_CHECK_SOURCES ?= $(ECO_SOURCES)
ECO_CHECK_BUILD ?= build/checks-$(ECO_NAME)
ECO_HANDOFF ?= build/handoff-$(ECO_NAME)
ECO_INTEGRATION_BUILD ?= build/integration-$(ECO_NAME)
ECO_INTEGRATION_RUN ?= $(ECO_NAME) in build/flow of this checkout
ECO_INTEGRATION_RECORD ?= runs/signoff.csv
ECO_SIGNOFF_REPORT ?= build/signoff/shawville_cpe-$(ECO_NAME)/report.json

.PHONY: checks-eco1 handoff-eco1 check-views-eco1 integration-figures-eco1

# The ECO keeps the released floorplan and placement, so utilization and the placed design are read from the
# released layout of record. Its final DEF adds the new flip-flops, their chains and their wires, and the
# floorplan check reads it in a second session.
checks-eco1: eco1-sources $(ECO_LAYOUT_PREREQUISITES)
	@mkdir -p $(ECO_CHECK_BUILD)/fourstate
	@{ sed 's|^|$(ECO_CHECK_SOURCES)/|' $(ECO_CHECK_SOURCES)/rtl/files.f; ls $(ECO_CHECK_SOURCES)/tb/models/*.sv; } \
	  > $(ECO_CHECK_BUILD)/fourstate/files.f
	$(MAKE) --no-print-directory -k -f tools/checks.mk checks CHECK_BUILD=$(ECO_CHECK_BUILD) \
	  CHECK_RESULTS=$(ECO_LAYOUT) CHECK_BUS_NETLIST=$(ECO_LAYOUT)/6_final.v \
	  CHECK_FLOORPLAN_DEF=$(ECO_RELEASED_LAYOUT)/2_floorplan.def CHECK_PLACED_DEF=$(ECO_RELEASED_LAYOUT)/3_place.def \
	  CHECK_CHAIN_DEF=$(ECO_LAYOUT)/6_final.def CHECK_SRAM_MODEL=$(ECO_CHECK_SOURCES)/tb/models/fakeram7_256x256.sv \
	  CHECK_FOURSTATE_BENCH=$(ECO_CHECK_SOURCES)/tb/fourstate_tb.sv \
	  "CHECK_FOURSTATE_SOURCES=-f $(ECO_CHECK_BUILD)/fourstate/files.f"

# views
handoff-eco1: $(ECO_LAYOUT_PREREQUISITES)
	$(MAKE) --no-print-directory -f flow/flow.mk handoff HANDOFF_PREREQUISITES= HANDOFF=$(ECO_HANDOFF) \
	  HANDOFF_LAYOUT=$(ECO_LAYOUT) HANDOFF_CHAINS=$(ECO_CHAINS)

check-views-eco1:
	$(MAKE) --no-print-directory -f tools/checks.mk check-views CHECK_BUILD=$(ECO_CHECK_BUILD) \
	  CHECK_VIEWS=$(ECO_HANDOFF) CHECK_VIEWS_RESULTS=$(ECO_LAYOUT)

# The record holds the figures of the last recorded sign-off run, which are release 1.0's until the ECO's own are
# recorded. The sign-off report says by the DEF's hash whether it read this layout.
integration-figures-eco1:
	$(MAKE) --no-print-directory -f tools/integration.mk integration-figures INTEGRATION_BUILD=$(ECO_INTEGRATION_BUILD) \
	  INTEGRATION_RUN="$(ECO_INTEGRATION_RUN)" INTEGRATION_ODB=$(ECO_LAYOUT)/6_final.odb \
	  INTEGRATION_SPEF=$(ECO_LAYOUT)/6_final.spef INTEGRATION_DEF=$(ECO_LAYOUT)/6_final.def \
	  INTEGRATION_CHAINS=$(ECO_CHAINS) INTEGRATION_RECORD=$(ECO_INTEGRATION_RECORD) INTEGRATION_RECORD_NAME=shawville_cpe-$(ECO_NAME) \
	  INTEGRATION_SIGNOFF_REPORT="$(ECO_SIGNOFF_REPORT)"
