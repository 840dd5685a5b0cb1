PROJECT_DIR := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
LANES ?= 4
FILE_LIST ?= rtl/files.f
SIGNOFF_CONFIG ?= signoff/shawville_cpe.toml
UNITS = through_bus axi_regs core_status ptrs_extractor ptrs_estimator phase_unit symbol_buffer derotator

SYNTH_DIR = $(PROJECT_DIR)/build/synth/main
FLOW_DIR = $(PROJECT_DIR)/build/flow
RESULTS = $(FLOW_DIR)/results/asap7/shawville_cpe/base

include tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
	PROJECT_DIR=$(PROJECT_DIR) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=8 \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRH*" \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth synth-units stale-stages floorplan place ci-place

# synthesis
synth: $(SYNTH_DIR)/shawville_cpe.v

# Synthesis and the equivalence check read one copy of the RTL, taken when synthesis starts.
$(SYNTH_DIR)/shawville_cpe.v: $(FILE_LIST) $(shell cat $(FILE_LIST) 2>/dev/null) tools/synth.tcl constraints/flow.sdc
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(shell cat $(FILE_LIST)) $(SYNTH_DIR)/rtl/
	sed 's|^.*/|$(SYNTH_DIR)/rtl/|' $(FILE_LIST) > $(SYNTH_DIR)/files.f
	$(SYNTHESIS) $(SYNTH_DIR) $(SYNTH_DIR)/files.f $(LANES) > $(SYNTH_DIR).log 2>&1 || (tail -20 $(SYNTH_DIR).log; false)

# cell count of each unit, with the units kept apart
synth-units:
	mkdir -p build/synth
	$(SYNTHESIS) build/synth/units-lanes$(LANES) $(FILE_LIST) $(LANES) "$(UNITS)" > build/synth/units-lanes$(LANES).log 2>&1

# The flow's make never remakes the synthesis outputs (-o), so a new netlist or SDC takes effect by removing
# the first stage that reads them. A netlist of the same content leaves every stage in place.
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/shawville_cpe.v constraints/flow.sdc
	mkdir -p $(RESULTS)
	cmp -s $(SYNTH_DIR)/shawville_cpe.v $@ || (cp $(SYNTH_DIR)/shawville_cpe.v $@ && rm -f $(RESULTS)/1_synth.odb)
	cmp -s constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc || (cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc && rm -f $(RESULTS)/1_synth.odb)

# A stage whose hook or settings changed is removed, so that the flow's make redoes it and what follows.
STAGE_INPUTS = 2_1_floorplan:flow/config.mk,flow/scan_swap.tcl 2_2_floorplan_macro:flow/macros.tcl,flow/pins.tcl \
	2_4_floorplan_pdn:flow/pdn.tcl 3_3_place_gp:flow/bus_regions.tcl,flow/scan_stitch.tcl 3_5_place_dp:flow/place_repair.tcl

stale-stages:
	@for entry in $(STAGE_INPUTS); do \
		stage=$(RESULTS)/$${entry%%:*}.odb; \
		for input in $$(echo $${entry#*:} | tr , ' '); do \
			if [ -f $$stage ] && [ $$input -nt $$stage ]; then echo "$$input changed: redo $${entry%%:*}"; rm -f $$stage; fi; \
		done; \
	done

# floorplan, macros, pins, grid and scan swap
floorplan: $(RESULTS)/1_2_yosys.v stale-stages
	$(ORFS) floorplan
	VIEW_ODB=$(RESULTS)/2_floorplan.odb $(LAYOUT_SHELL) flow/write_views.tcl > $(RESULTS)/2_floorplan.views.log 2>&1

# placement, scan stitch and setup repair
place: floorplan
	$(ORFS) place
	VIEW_ODB=$(RESULTS)/3_place.odb VIEW_NETLIST=1 $(LAYOUT_SHELL) flow/write_views.tcl > $(RESULTS)/3_place.views.log 2>&1
	REPORT_ODB=$(RESULTS)/3_place.odb PROJECT_DIR=$(PROJECT_DIR) $(LAYOUT_SHELL) flow/report_timing.tcl \
		> $(FLOW_DIR)/reports/asap7/shawville_cpe/base/3_place_timing.rpt 2>&1
	grep -E '^(clk|axi_clk) ' $(FLOW_DIR)/reports/asap7/shawville_cpe/base/3_place_timing.rpt

# the CI part: placed design held to its constraints, macros and supplies, then the early sign-off and equivalence
ci-place: synth place
	for sdc in flow func shift; do \
		CHECK_ODB=$(RESULTS)/3_place.odb CHECK_SDC=constraints/$$sdc.sdc \
		$(LAYOUT_SHELL) flow/check_constraints.tcl > $(RESULTS)/check_$$sdc.log 2>&1 \
		|| { tail -20 $(RESULTS)/check_$$sdc.log; exit 1; }; \
	done
	CHECK_ODB=$(RESULTS)/3_place.odb $(LAYOUT_SHELL) flow/check_placed.tcl > $(RESULTS)/check_placed.log 2>&1 \
		|| { grep 'check failed' $(RESULTS)/check_placed.log; tail -3 $(RESULTS)/check_placed.log; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def
	$(MAKE) --no-print-directory -f flow/flow.mk equivalence
