# release 1.2: each SRAM's clock gated by its own access, as a power change on release 1.1's routed layout

ECO2_NAME = eco2
ECO2_BUILD = build/$(ECO2_NAME)
ECO2_SOURCES = $(ECO2_BUILD)/src
# release 1.1's patches first, then the clock gate of the SRAM bank
ECO2_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch eco/rtl-eco2.patch
ECO2_SIGNOFF_CONFIG = signoff/shawville_cpe-$(ECO2_NAME).toml

.PHONY: eco2-sources eco2-model-check eco2-ci eco2-test

# The released sources are copied and patched in a folder of their own; the copy is made again only when a source
# or a patch changes in content.
ECO2_SOURCE_STAMP = $(ECO2_BUILD)/src.inputs
$(ECO2_SOURCE_STAMP): FORCE
	mkdir -p $(ECO2_BUILD)
	sha256sum $$(git ls-files rtl tb model tests 2>/dev/null || find rtl tb model tests -type f | sort) $(ECO2_PATCHES) > $@.new
	if cmp -s $@.new $@ && [ -d $(ECO2_SOURCES) ]; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SOURCES)/.patched: $(ECO2_SOURCE_STAMP)
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)
	cp -r rtl tb model tests $(ECO2_SOURCES)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SOURCES) < $$patch || exit 1; done
	touch $@

eco2-sources: $(ECO2_SOURCES)/.patched

# the model is release 1.1's: its self-check on the patched copy
eco2-model-check: eco2-sources
	cd $(ECO2_SOURCES) && python3 model/test_model.py

# what CI runs for release 1.2: the model, the sign-off command's lock, design and bench on the patched copy, and
# the clock gate's proof with its broken copy
eco2-ci: eco2-model-check
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out build/signoff/$(ECO2_NAME)-ci
	$(MAKE) --no-print-directory prove-eco2 prove-eco2-fault

eco2-test: eco2-model-check
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/$(ECO2_NAME)-test

# own checks, hand-off and views of the release 1.2 layout
-include eco/eco2_checks.mk

# the clock gate's proof and its broken copies
-include formal/eco2.mk

# the power breakdown of a sign-off run, and each SRAM set against its accesses
-include scripts/power.mk

# synthesis of the patched RTL, with the released script and settings
ECO2_SYNTH_DIR = $(PROJECT_DIR)/$(ECO2_BUILD)/synth
ECO2_SYNTH_STAMP = $(ECO2_BUILD)/synth.inputs
$(ECO2_SYNTH_STAMP): $(ECO2_SOURCES)/.patched FORCE
	{ sha256sum $$(sed 's|^|$(ECO2_SOURCES)/|' rtl/files.f) tools/synth.tcl constraints/flow.sdc; echo LANES=$(LANES); } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SYNTH_DIR)/shawville_cpe.v: $(ECO2_SYNTH_STAMP)
	rm -rf $(ECO2_SYNTH_DIR)
	mkdir -p $(ECO2_SYNTH_DIR)
	sed 's|^|$(PROJECT_DIR)/$(ECO2_SOURCES)/|' rtl/files.f > $(ECO2_SYNTH_DIR)/files.f
	$(SYNTHESIS) $(ECO2_SYNTH_DIR) $(ECO2_SYNTH_DIR)/files.f $(LANES) > $(ECO2_SYNTH_DIR).log 2>&1 || (tail -20 $(ECO2_SYNTH_DIR).log; false)

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH_DIR)/shawville_cpe.v

# the gates on release 1.1's routed database: gates placed and wired, the channel buffers re-tapped, the touched
# nets routed with every other net held, timing and the SRAM clock lead judged on extracted wires, then the
# released flow's extraction and GDS
ECO2 = $(FLOW_DIR)/results/asap7/shawville_cpe/$(ECO2_NAME)
ECO2_REPORTS = $(FLOW_DIR)/reports/asap7/shawville_cpe/$(ECO2_NAME)
ECO2_STAMP = $(FLOW_DIR)/$(ECO2_NAME).inputs
$(ECO2_STAMP): FORCE
	mkdir -p $(dir $@)
	{ sha256sum $(ECO1)/6_final.odb $(ECO1)/6_final.spef flow/eco2.tcl flow/eco1_route.tcl flow/eco1_splice.py flow/eco2_finish.tcl \
		flow/sram_pin_ends.tcl flow/route_layers.tcl constraints/flow.sdc; \
		echo 'FILL=$(FILL) $(STAGE_SETTINGS)'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2)/6_final.gds: $(ECO2_STAMP)
	rm -rf $(ECO2) $(FLOW_DIR)/logs/asap7/shawville_cpe/$(ECO2_NAME) $(ECO2_REPORTS)
	mkdir -p $(ECO2) $(ECO2_REPORTS)
	$(ECO1_SETTINGS) RESULTS_DIR=$(ECO2) REPORTS_DIR=$(ECO2_REPORTS) ECO_ODB=$(ECO1)/6_final.odb ECO_SPEF=$(ECO1)/6_final.spef \
		$(LAYOUT_SHELL) flow/eco2.tcl > $(ECO2)/eco2.log 2>&1 || { tail -20 $(ECO2)/eco2.log; exit 1; }
	grep '^eco2' $(ECO2)/eco2.log
	for round in 1 2 3; do \
		clear=; \
		for try in 1 2 3 4; do \
			ECO_TAG=eco2 ECO_ROUTE_DEF=$(ECO2)/eco2_$$round.def ECO_ROUTE_NETS=$(ECO2)/eco2_$$round.nets \
				ECO_ROUTE_OUT=$(ECO2)/eco2_$${round}_routed REPORTS_DIR=$(ECO2_REPORTS) ECO_ROUTE_CLEAR="$$clear" \
				$(LAYOUT_SHELL) flow/eco1_route.tcl > $(ECO2)/eco2_route_$$round.log 2>&1 && break; \
			blocked=$$(sed -n -e 's|.*DRT-0073\] No access point for \([^/]*\)/.*|\1|p' \
				-e 's|^eco2 route: violations left at a pin of \(.*\)$$|\1|p' $(ECO2)/eco2_route_$$round.log); \
			[ -n "$$blocked" ] && [ $$try -lt 4 ] || { tail -20 $(ECO2)/eco2_route_$$round.log; exit 1; }; \
			echo "eco2 route $$round: no clean way into a pin of $$blocked, tried again with the nets over it free"; \
			clear="$$clear $$blocked"; \
		done; \
		grep '^eco2' $(ECO2)/eco2_route_$$round.log; \
		$(ECO1_SETTINGS) RESULTS_DIR=$(ECO2) REPORTS_DIR=$(ECO2_REPORTS) ECO2_DEF=$(ECO2)/eco2_$${round}_routed.def \
			ECO2_ROUND=$$round $(LAYOUT_SHELL) flow/eco2_finish.tcl > $(ECO2)/eco2_finish_$$round.log 2>&1 \
			|| { tail -20 $(ECO2)/eco2_finish_$$round.log; exit 1; }; \
		grep '^eco2' $(ECO2)/eco2_finish_$$round.log; \
		[ -f $(ECO2)/eco2_$$((round + 1)).def ] || break; \
	done
	test -f $(ECO2)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO2_NAME) do-6_report do-gds
	cp $(ECO2)/6_1_fill.sdc $(ECO2)/6_final.sdc
	cp $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def $(ECO1)/scan_order.txt $(ECO2)/

.PHONY: eco2 released-layout-eco1 signoff-eco2
eco2: released-layout-eco1
	$(MAKE) --no-print-directory $(ECO2)/6_final.gds

# Release 1.1 must rebuild to its signed-off layout, itself made on release 1.0's, before the gates are added.
RELEASED_ECO1_DEF_SHA256 = 85658ceff7282d966af9e836986b085be68b8f5deba61baf22288d56a7e5a271
released-layout-eco1: released-layout
	$(MAKE) --no-print-directory eco1
	@echo "$(RELEASED_ECO1_DEF_SHA256)  $(ECO1)/6_final.def" | sha256sum --check --quiet \
		|| { echo "the rebuilt release 1.1 DEF is not the released one"; exit 1; }
	@echo "release 1.1 DEF rebuilt with SHA-256 $(RELEASED_ECO1_DEF_SHA256)"

# release 1.2 from a clean checkout: releases 1.0 and 1.1 rebuilt and checked, the gates, the whole sign-off, then
# the own checks on the changed layout; any of them failing fails
signoff-eco2: eco2 eco2-synth
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
		$(MAKE) --no-print-directory checks-eco2 || status=1; exit $$status

# the routed netlist of release 1.2 against the patched RTL
.PHONY: equivalence-eco2
equivalence-eco2:
	$(MAKE) --no-print-directory -f flow/flow.mk equivalence-final FINAL=$(ECO2) SYNTH_DIR=$(ECO2_SYNTH_DIR) \
		EQUIVALENCE_FINAL_NETLISTS=$(PROJECT_DIR)/build/flow/equivalence-eco2-netlists EQUIVALENCE_FINAL_DIR=equivalence-eco2

# the flow's final timing of releases 1.1 and 1.2, one corner a session with the functional constraints, for the
# SRAM clock leads and holds before and after the change
.PHONY: final-timing-eco2
final-timing-eco2: eco2
	for release in eco1 eco2; do for corner in SS FF; do \
		REPORT_CORNER=$$corner REPORT_ODB=$(FLOW_DIR)/results/asap7/shawville_cpe/$$release/6_final.odb \
			REPORT_SPEF=$(FLOW_DIR)/results/asap7/shawville_cpe/$$release/6_final.spef REPORT_SDC=constraints/func.sdc \
			$(LAYOUT_SHELL) flow/report_final.tcl > $(ECO2_REPORTS)/final_$${release}_$$corner.rpt 2>&1 \
			|| { tail -5 $(ECO2_REPORTS)/final_$${release}_$$corner.rpt; exit 1; }; \
		grep '^sram\|^SRAM\|^corner' $(ECO2_REPORTS)/final_$${release}_$$corner.rpt; \
	done; done

# The flow's deck over the 25 um tiles that hold the windows of the change that no sign-off draw reads, on
# releases 1.1 and 1.2, whose markers are set side by side rule by rule.
ECO2_DRC_TILES = 6:1,6:2,6:3,6:4,6:5,6:6,7:1,7:2,7:3,7:4,7:5
ECO2_DRC_BUILD = build/drc-tiles-eco2
.PHONY: drc-tiles-eco2
drc-tiles-eco2:
	mkdir -p $(ECO2_DRC_BUILD)
	for release in eco1 eco2; do \
		$${PYTHON_EXE:-python3} flow/drc_tiles.py $(FLOW_DIR)/results/asap7/shawville_cpe/$$release/6_final.gds \
			$(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc $(ECO2_DRC_BUILD)/$$release 25 4 $(ECO2_DRC_TILES) \
			> $(ECO2_DRC_BUILD)/$$release.log 2>&1 || { tail -5 $(ECO2_DRC_BUILD)/$$release.log; exit 1; }; \
	done
	paste $(ECO2_DRC_BUILD)/eco1.log $(ECO2_DRC_BUILD)/eco2.log

# The windows of sign-off's DRC grid that each release's change touches, and which of them the sign-off draws on the
# release 1.2 layout read: the default draw and the seeds chosen for the change's windows, and, with release 1.1's
# own draws, the seeds chosen for the three windows of release 1.1's change that those draws did not read.
ECO2_DRC_SEEDS = 10 8 5 6 11
ECO2_DRC_SEEDS_ECO1 = 16 18 19
# the draws of release 1.1's own sign-off: the record run and four seeds on its layout
ECO1_DRC_SEEDS = 2 5 6 14
.PHONY: drc-windows-eco2
drc-windows-eco2:
	mkdir -p $(ECO2_DRC_BUILD)
	CHANGE_ODB=$(ECO2)/6_final.odb CHANGE_RECORD=$(ECO2_REPORTS)/eco2_change.txt CHANGE_WINDOWS=$(PROJECT_DIR)/$(ECO2_DRC_BUILD)/eco2.windows \
		$(LAYOUT_SHELL) flow/change_windows.tcl | grep '^change windows'
	CHANGE_ODB=$(ECO1)/6_final.odb CHANGE_RECORD=$(ECO1_REPORTS)/eco1_change.txt CHANGE_WINDOWS=$(PROJECT_DIR)/$(ECO2_DRC_BUILD)/eco1.windows \
		$(LAYOUT_SHELL) flow/change_windows.tcl | grep '^change windows'
	$${PYTHON_EXE:-python3} flow/drc_windows.py --touched $(ECO2_DRC_BUILD)/eco2.windows build/signoff/shawville_cpe-eco2/drc \
		$(foreach seed,$(ECO2_DRC_SEEDS) $(ECO2_DRC_SEEDS_ECO1),build/signoff/eco2-drc-seed$(seed)/drc) | grep -v '^[.#]*$$'
	$${PYTHON_EXE:-python3} flow/drc_windows.py --touched $(ECO2_DRC_BUILD)/eco1.windows build/signoff/eco1-record/drc \
		$(foreach seed,$(ECO1_DRC_SEEDS),build/signoff/eco1-drc-seed$(seed)/drc) \
		$(foreach seed,$(ECO2_DRC_SEEDS_ECO1),build/signoff/eco2-drc-seed$(seed)/drc) | grep -v '^[.#]*$$'

# one sign-off draw of the DRC windows with another seed on the release 1.2 layout
eco2-drc-seed%:
	signoff run $(ECO2_SIGNOFF_CONFIG) --only drc --seed $* -j $(SIGNOFF_JOBS) --out build/signoff/eco2-drc-seed$*
