PROJECT_DIR := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
LANES ?= 4
FILE_LIST ?= rtl/files.f
SIGNOFF_CONFIG ?= signoff/shawville_cpe.toml
UNITS = through_bus axi_regs core_status ptrs_extractor ptrs_estimator phase_unit symbol_buffer derotator

SYNTH_DIR = $(PROJECT_DIR)/build/synth/main
FLOW_DIR = $(PROJECT_DIR)/build/flow
RESULTS = $(FLOW_DIR)/results/asap7/shawville_cpe/base
FINAL = $(FLOW_DIR)/results/asap7/shawville_cpe/eco

include tools/tools.mk

DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRH*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
	PROJECT_DIR=$(PROJECT_DIR) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=8 \
	DONT_USE_CELLS="$(DONT_USE)" \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth synth-units stale-stages floorplan place cts route final eco ci-place

# synthesis
synth: $(SYNTH_DIR)/shawville_cpe.v

# A stage is redone when the content of its inputs changes, never for a file's date alone: each stage keeps the
# hash of its inputs beside its results, and a stamp takes a new date only when that hash changes.
.PHONY: FORCE
SYNTH_INPUTS = $(FILE_LIST) $(shell cat $(FILE_LIST) 2>/dev/null) tools/synth.tcl constraints/flow.sdc
SYNTH_STAMP = $(PROJECT_DIR)/build/synth/main.inputs
$(SYNTH_STAMP): FORCE
	mkdir -p $(dir $@)
	{ sha256sum $(SYNTH_INPUTS); echo LANES=$(LANES); } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis and the equivalence check read one copy of the RTL, taken when synthesis starts.
$(SYNTH_DIR)/shawville_cpe.v: $(SYNTH_STAMP)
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

# A stage whose hooks or settings changed in content is removed, so that the flow's make redoes it and every
# stage after it. The hash of each stage's inputs is kept beside its database.
STAGE_INPUTS = 2_1_floorplan:flow/config.mk,flow/scan_swap.tcl 2_2_floorplan_macro:flow/macros.tcl,flow/pins.tcl \
	2_4_floorplan_pdn:flow/pdn.tcl 3_3_place_gp:flow/bus_regions.tcl,flow/scan_stitch.tcl 3_5_place_dp:flow/place_repair.tcl \
	4_1_cts:flow/cts_prepare.tcl,flow/cts_finish.tcl,flow/scan_reorder.tcl,tools/tools.mk \
	5_1_grt:flow/route_layers.tcl,flow/bus_buffers.tcl 6_1_fill:flow/final_rc.tcl
STAGE_SETTINGS = DONT_USE=$(DONT_USE)

DATED_HOOKS = macros.tcl pdn.tcl route_layers.tcl
stale-stages:
	@mkdir -p $(RESULTS) $(FLOW_DIR)/hooks
	@for hook in $(DATED_HOOKS); do cmp -s flow/$$hook $(FLOW_DIR)/hooks/$$hook || cp flow/$$hook $(FLOW_DIR)/hooks/$$hook; done
	@for entry in $(STAGE_INPUTS); do \
		stage=$(RESULTS)/$${entry%%:*}; \
		hash=$$({ sha256sum $$(echo $${entry#*:} | tr , ' '); echo '$(STAGE_SETTINGS)'; } | sha256sum | cut -d' ' -f1); \
		if [ -f $$stage.odb ] && [ "$$(cat $$stage.inputs 2>/dev/null)" != "$$hash" ]; then \
			echo "inputs of $${entry%%:*} changed: redo it and what follows"; rm -f $$stage.odb; \
		fi; \
		echo $$hash > $$stage.inputs; \
	done

# floorplan, macros, pins, grid and scan swap
floorplan: $(RESULTS)/1_2_yosys.v stale-stages
	$(ORFS) floorplan
	[ $(RESULTS)/2_floorplan.def -nt $(RESULTS)/2_floorplan.odb ] || \
		VIEW_ODB=$(RESULTS)/2_floorplan.odb $(LAYOUT_SHELL) flow/write_views.tcl > $(RESULTS)/2_floorplan.views.log 2>&1

# placement, scan stitch and setup repair
place: floorplan
	$(ORFS) place
	[ $(RESULTS)/3_place.def -nt $(RESULTS)/3_place.odb ] || \
		VIEW_ODB=$(RESULTS)/3_place.odb VIEW_NETLIST=1 $(LAYOUT_SHELL) flow/write_views.tcl > $(RESULTS)/3_place.views.log 2>&1
	[ $(FLOW_DIR)/reports/asap7/shawville_cpe/base/3_place_timing.rpt -nt $(RESULTS)/3_place.odb ] || \
		REPORT_ODB=$(RESULTS)/3_place.odb PROJECT_DIR=$(PROJECT_DIR) $(LAYOUT_SHELL) flow/report_timing.tcl \
		> $(FLOW_DIR)/reports/asap7/shawville_cpe/base/3_place_timing.rpt 2>&1
	grep -E '^(clk|axi_clk) ' $(FLOW_DIR)/reports/asap7/shawville_cpe/base/3_place_timing.rpt

# clock trees, SRAM clock branch, then repair against the built trees
cts: place
	$(ORFS) cts

# global and detailed route, fill
route: cts
	$(ORFS) route

# final database, DEF, netlist, SPEF and GDS
final: route
	$(ORFS) finish

# ECO stage on the routed database, for what the final extraction still finds; its result is the layout of record
FILL = $(foreach vt,L R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
eco: final
	$(MAKE) --no-print-directory -f flow/flow.mk $(FINAL)/6_final.gds

ECO_STAMP = $(FLOW_DIR)/eco.inputs
$(ECO_STAMP): FORCE
	mkdir -p $(dir $@)
	{ sha256sum $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/eco.tcl flow/sram_pin_ends.tcl flow/route_layers.tcl \
		constraints/flow.sdc; \
		echo 'FILL=$(FILL) $(STAGE_SETTINGS)'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the flow's GDS merge runs on every call, so the ECO stage follows the routed database's content, not its GDS
$(FINAL)/6_final.gds: $(ECO_STAMP)
	rm -rf $(FINAL) $(FLOW_DIR)/logs/asap7/shawville_cpe/eco $(FLOW_DIR)/reports/asap7/shawville_cpe/eco
	mkdir -p $(FINAL) $(FLOW_DIR)/reports/asap7/shawville_cpe/eco
	ECO_ODB=$(RESULTS)/6_final.odb ECO_SDC=$(PROJECT_DIR)/constraints/flow.sdc ECO_SPEF=$(RESULTS)/6_final.spef \
		RESULTS_DIR=$(FINAL) REPORTS_DIR=$(FLOW_DIR)/reports/asap7/shawville_cpe/eco PROJECT_DIR=$(PROJECT_DIR) \
		DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL)" \
		$(LAYOUT_SHELL) flow/eco.tcl > $(FINAL)/eco.log 2>&1 || { tail -20 $(FINAL)/eco.log; exit 1; }
	grep '^eco' $(FINAL)/eco.log
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(FINAL)/6_1_fill.sdc $(FINAL)/6_final.sdc
	cp $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def $(FINAL)/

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

# hand-off views: each timing view is written in a session of its own, with one corner loaded and no input driver,
# because the driver's delay would otherwise be counted into every arc of the view
HANDOFF ?= $(PROJECT_DIR)/build/handoff
HANDOFF_LAYOUT ?= $(FINAL)
HANDOFF_CHAINS ?= $(RESULTS)/scan_order.txt
HANDOFF_PREREQUISITES ?= eco
VIEW_SESSION = VIEW_ODB=$(HANDOFF_LAYOUT)/6_final.odb VIEW_SPEF=$(HANDOFF_LAYOUT)/6_final.spef VIEW_OUT=$(HANDOFF) \
	$(LAYOUT_SHELL) flow/handoff_views.tcl

.PHONY: handoff
handoff: $(HANDOFF_PREREQUISITES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/work
	cp constraints/func.sdc $(HANDOFF)/work/
	sed '/set_driving_cell/d' constraints/flow.sdc > $(HANDOFF)/work/flow.sdc
	for corner in SS FF; do \
		VIEW_CORNER=$$corner VIEW_KIND=timing VIEW_SDC=$(HANDOFF)/work/func.sdc $(VIEW_SESSION) > $(HANDOFF)/work/$$corner.log 2>&1 \
		|| { tail -20 $(HANDOFF)/work/$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
		VIEW_CORNER=SS VIEW_KIND=$$mode VIEW_SDC=constraints/$$mode.sdc $(VIEW_SESSION) > $(HANDOFF)/work/$$mode.log 2>&1 \
		|| { tail -20 $(HANDOFF)/work/$$mode.log; exit 1; }; \
	done
	VIEW_CORNER=SS VIEW_KIND=lef VIEW_SDC=constraints/func.sdc $(VIEW_SESSION) > $(HANDOFF)/work/lef.log 2>&1 \
		|| { tail -20 $(HANDOFF)/work/lef.log; exit 1; }
	cp $(HANDOFF_LAYOUT)/6_final.gds $(HANDOFF)/shawville_cpe.gds
	cp $(HANDOFF_LAYOUT)/6_final.v $(HANDOFF)/shawville_cpe.v
	cp $(HANDOFF_LAYOUT)/6_final.spef $(HANDOFF)/shawville_cpe.spef
	cp $(HANDOFF_CHAINS) $(HANDOFF)/shawville_cpe_scan_order.txt
	ls -l $(HANDOFF)

# the project's own checks on the layout of record, and the sign-off run on a layout rebuilt up to it
.PHONY: signoff-checks
signoff-checks: eco
	$(MAKE) --no-print-directory -k -f tools/checks.mk checks CHECK_RESULTS=$(FINAL) CHECK_BUS_NETLIST=$(FINAL)/6_final.v

signoff: eco
