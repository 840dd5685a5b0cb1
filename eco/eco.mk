# release 1.1: the input stall counter as a functional change on the released layout

ECO_NAME = eco1
ECO_BUILD = build/$(ECO_NAME)
ECO_SOURCES = $(ECO_BUILD)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_SIGNOFF_CONFIG = signoff/shawville_cpe-$(ECO_NAME).toml

.PHONY: eco1-sources eco1-test eco1-model-check

# The released sources are copied and patched in a folder of their own, so that rtl/, tb/ and model/ stay as
# released. The copy is made again only when a source or a patch changes in content.
ECO_SOURCE_STAMP = $(ECO_BUILD)/src.inputs
$(ECO_SOURCE_STAMP): FORCE
	mkdir -p $(ECO_BUILD)
	sha256sum $$(git ls-files rtl tb model tests 2>/dev/null || find rtl tb model tests -type f | sort) $(ECO_PATCHES) > $@.new
	if cmp -s $@.new $@ && [ -d $(ECO_SOURCES) ]; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCES)/.patched: $(ECO_SOURCE_STAMP)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model tests $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

eco1-sources: $(ECO_SOURCES)/.patched

# model self-check of the patched model, then the sign-off command's lock, design and bench on the patched copy
eco1-model-check: eco1-sources
	cd $(ECO_SOURCES) && python3 model/test_model.py

# what CI runs for release 1.1
.PHONY: eco1-ci
eco1-ci: eco1-model-check
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out build/signoff/$(ECO_NAME)-ci

eco1-test: eco1-model-check
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/$(ECO_NAME)-test

# own checks, hand-off and views of the release 1.1 layout
-include eco/eco_checks.mk

# synthesis of the patched RTL, with the released script and settings
ECO_SYNTH_DIR = $(PROJECT_DIR)/$(ECO_BUILD)/synth
ECO_SYNTH_STAMP = $(ECO_BUILD)/synth.inputs
$(ECO_SYNTH_STAMP): $(ECO_SOURCES)/.patched FORCE
	{ sha256sum $$(sed 's|^|$(ECO_SOURCES)/|' rtl/files.f) tools/synth.tcl constraints/flow.sdc; echo LANES=$(LANES); } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_DIR)/shawville_cpe.v: $(ECO_SYNTH_STAMP)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	sed 's|^|$(PROJECT_DIR)/$(ECO_SOURCES)/|' rtl/files.f > $(ECO_SYNTH_DIR)/files.f
	$(SYNTHESIS) $(ECO_SYNTH_DIR) $(ECO_SYNTH_DIR)/files.f $(LANES) > $(ECO_SYNTH_DIR).log 2>&1 || (tail -20 $(ECO_SYNTH_DIR).log; false)

.PHONY: eco1-synth eco1
eco1-synth: $(ECO_SYNTH_DIR)/shawville_cpe.v

# the new registers' fan-in cones, taken from the patched synthesis
ECO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
$(ECO_BUILD)/cone.tcl: $(ECO_SYNTH_DIR)/shawville_cpe.v $(SYNTH_DIR)/shawville_cpe.v flow/eco_cone.py
	python3 flow/eco_cone.py --released $(SYNTH_DIR)/shawville_cpe.v --patched $(ECO_SYNTH_DIR)/shawville_cpe.v \
		$(foreach vt,L R,--lef $(ECO_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --lef $(ECO_LEF_DIR)/fakeram7_256x256.lef \
		--out $@.part > $(ECO_BUILD)/cone.log
	mv $@.part $@
	cat $(ECO_BUILD)/cone.log

# the change on the released routed database: cells, scan splice, clock gate, routes of the touched nets and hold
# at the change's ends, then the released flow's extraction and GDS
ECO1 = $(FLOW_DIR)/results/asap7/shawville_cpe/$(ECO_NAME)
ECO1_REPORTS = $(FLOW_DIR)/reports/asap7/shawville_cpe/$(ECO_NAME)
ECO1_STAMP = $(FLOW_DIR)/$(ECO_NAME).inputs
$(ECO1_STAMP): $(ECO_BUILD)/cone.tcl FORCE
	mkdir -p $(dir $@)
	{ sha256sum $(FINAL)/6_final.odb $(RESULTS)/scan_order.txt $(ECO_BUILD)/cone.tcl flow/eco1.tcl flow/eco1_route.tcl \
		flow/eco1_splice.py flow/eco1_finish.tcl flow/route_layers.tcl constraints/flow.sdc; \
		echo 'FILL=$(FILL) $(STAGE_SETTINGS)'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The stage's sessions: the change made and placed (flow/eco1.tcl), its nets routed with every other net held
# (flow/eco1_route.tcl), then timing at the change's ends (flow/eco1_finish.tcl), which either ends the stage or
# adds hold buffers whose nets go round once more.
ECO1_SETTINGS = ECO_SDC=$(PROJECT_DIR)/constraints/flow.sdc RESULTS_DIR=$(ECO1) REPORTS_DIR=$(ECO1_REPORTS) \
	PROJECT_DIR=$(PROJECT_DIR) DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL)" \
	RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
$(ECO1)/6_final.gds: $(ECO1_STAMP)
	rm -rf $(ECO1) $(FLOW_DIR)/logs/asap7/shawville_cpe/$(ECO_NAME) $(ECO1_REPORTS)
	mkdir -p $(ECO1) $(ECO1_REPORTS)
	$(ECO1_SETTINGS) ECO_ODB=$(FINAL)/6_final.odb ECO_CONE=$(PROJECT_DIR)/$(ECO_BUILD)/cone.tcl \
		ECO_CHAINS=$(RESULTS)/scan_order.txt $(LAYOUT_SHELL) flow/eco1.tcl > $(ECO1)/eco1.log 2>&1 \
		|| { tail -20 $(ECO1)/eco1.log; exit 1; }
	grep '^eco1' $(ECO1)/eco1.log
	for round in 1 2 3; do \
		clear=; \
		for try in 1 2 3 4; do \
			ECO_ROUTE_DEF=$(ECO1)/eco1_$$round.def ECO_ROUTE_NETS=$(ECO1)/eco1_$$round.nets \
				ECO_ROUTE_OUT=$(ECO1)/eco1_$${round}_routed REPORTS_DIR=$(ECO1_REPORTS) ECO_ROUTE_CLEAR="$$clear" \
				$(LAYOUT_SHELL) flow/eco1_route.tcl > $(ECO1)/eco1_route_$$round.log 2>&1 && break; \
			blocked=$$(sed -n 's|.*DRT-0073\] No access point for \([^/]*\)/.*|\1|p' $(ECO1)/eco1_route_$$round.log); \
			[ -n "$$blocked" ] && [ $$try -lt 4 ] || { tail -20 $(ECO1)/eco1_route_$$round.log; exit 1; }; \
			echo "eco1 route $$round: no way into a pin of $$blocked, tried again with the nets over it free"; \
			clear="$$clear $$blocked"; \
		done; \
		grep '^eco1' $(ECO1)/eco1_route_$$round.log; \
		$(ECO1_SETTINGS) ECO1_DEF=$(ECO1)/eco1_$${round}_routed.def ECO1_ROUND=$$round \
			$(LAYOUT_SHELL) flow/eco1_finish.tcl > $(ECO1)/eco1_finish_$$round.log 2>&1 \
			|| { tail -20 $(ECO1)/eco1_finish_$$round.log; exit 1; }; \
		grep '^eco1' $(ECO1)/eco1_finish_$$round.log; \
		[ -f $(ECO1)/eco1_$$((round + 1)).def ] || break; \
	done
	test -f $(ECO1)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_NAME) do-6_report do-gds
	cp $(ECO1)/6_1_fill.sdc $(ECO1)/6_final.sdc
	cp $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def $(ECO1)/

eco1: eco
	$(MAKE) --no-print-directory $(ECO1)/6_final.gds

# Release 1.0 must rebuild to its signed-off layout before the change is made on it.
RELEASED_DEF_SHA256 = 7e4369e2bf219a7d335feaee5eccce5e568139e47434f4def2c078f1c6dc8878
.PHONY: released-layout signoff-eco1
released-layout: eco
	@echo "$(RELEASED_DEF_SHA256)  $(FINAL)/6_final.def" | sha256sum --check --quiet \
		|| { echo "the rebuilt release 1.0 DEF is not the released one"; exit 1; }
	@echo "release 1.0 DEF rebuilt with SHA-256 $(RELEASED_DEF_SHA256)"

# release 1.1 from a clean checkout: release 1.0's layout, the change, its whole sign-off, then the own checks on
# the changed layout; any of them failing fails
SIGNOFF_JOBS ?= 4
signoff-eco1: released-layout
	$(MAKE) --no-print-directory eco1
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
		$(MAKE) --no-print-directory checks-eco1 || status=1; exit $$status

# The clock gate's path check, seen to fail: the gate is hung on the symbol counter's gated clock instead.
.PHONY: eco1-fault-clock-path
ECO1_FAULT = $(PROJECT_DIR)/$(ECO_BUILD)/fault-clock-path
eco1-fault-clock-path: $(ECO_BUILD)/cone.tcl
	rm -rf $(ECO1_FAULT)
	mkdir -p $(ECO1_FAULT)
	$(ECO1_SETTINGS) RESULTS_DIR=$(ECO1_FAULT) REPORTS_DIR=$(ECO1_FAULT) ECO_ODB=$(FINAL)/6_final.odb \
		ECO_CONE=$(PROJECT_DIR)/$(ECO_BUILD)/cone.tcl ECO_CHAINS=$(RESULTS)/scan_order.txt ECO1_CLOCK_DRIVER=u_core_status.u_symbol_gate.u_icg \
		$(LAYOUT_SHELL) flow/eco1.tcl > $(ECO1_FAULT)/eco1.log 2>&1; \
		status=$$?; grep -h "passes a clock gate" $(ECO1_FAULT)/eco1.log; \
		if [ $$status -ne 0 ] && grep -q "passes a clock gate" $(ECO1_FAULT)/eco1.log; \
		then echo "fault clock_path: seen"; else echo "fault clock_path: not seen"; exit 1; fi

# the routed netlist of the change against the patched RTL, as equivalence-final does for release 1.0
.PHONY: equivalence-eco1
equivalence-eco1:
	$(MAKE) --no-print-directory -f flow/flow.mk equivalence-final FINAL=$(ECO1) SYNTH_DIR=$(ECO_SYNTH_DIR) \
		EQUIVALENCE_FINAL_NETLISTS=$(PROJECT_DIR)/build/flow/equivalence-eco1-netlists EQUIVALENCE_FINAL_DIR=equivalence-eco1
