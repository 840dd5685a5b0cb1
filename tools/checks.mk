FLOW_HOME ?= /opt/orfs/flow
CHECK_BUILD ?= build/checks
CHECK_RESULTS ?= build/flow/results/asap7/shawville_cpe/base
CHECK_SESSION ?= timeout 1800 laypnr -exit -no_init -threads 2
CHECK_SIMULATOR ?= timeout 1800 poppy sim --threads 2 --build-threads 2
CHECK_PYTHON ?= python3

# inputs
CHECK_FLOORPLAN_DEF ?= $(CHECK_RESULTS)/2_floorplan.def
CHECK_PLACED_DEF ?= $(CHECK_RESULTS)/3_place.def
CHECK_CONFIG ?= flow/config.mk
CHECK_BUS_NETLIST ?= build/synth/main/shawville_cpe.v
CHECK_FINAL_DEF ?= $(CHECK_RESULTS)/6_final.def
CHECK_FINAL_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_SLVT_DESIGN ?= $(CHECK_FINAL_DEF)
# a database, where the dont_touch marks of the spare gates can be read, or a DEF
CHECK_SPARES_DESIGN ?= $(CHECK_RESULTS)/6_final.odb
CHECK_SPEF ?= $(CHECK_RESULTS)/6_final.spef
CHECK_FUNC_SDC ?= constraints/func.sdc
CHECK_SHIFT_SDC ?= constraints/shift.sdc
CHECK_SRAM_MODEL ?= $(firstword $(wildcard tb/models/fakeram7_256x256.sv) $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v)
CHECK_FOURSTATE_SOURCES ?= -f rtl/files.f $(sort $(wildcard tb/models/*.sv) $(CHECK_SRAM_MODEL))
CHECK_FOURSTATE_BENCH ?= tb/fourstate_tb.sv
CHECK_SCAN_FLUSH_BENCH ?= tb/scan_flush_tb.sv scripts/scan_en_shift_rule.sv

# The through bus's word check of the bench, on the final netlist, runs only where a bench is given.
CHECK_BUS_BENCH ?=
CHECK_BUS_BENCH_NETLIST ?= $(CHECK_FINAL_NETLIST)
CHECK_BUS_BENCH_RUNS ?= test=workload
CHECK_BUS_BENCH_PERIOD ?= 0.941

# An ECO adds flip-flops and cells after placement. Its final DEF, given here, is read in a second session, which
# holds the chains and every other part of the floorplan check to the changed layout.
CHECK_CHAIN_DEF ?=

CHECK_MODELS = $(CHECK_BUILD)/models/asap7_cells.v
comma := ,

# $(call check_session,LOG,VARIABLES,SCRIPT)
check_session = mkdir -p $(dir $(1)); $(2) $(CHECK_SESSION) $(3) > $(1) 2>&1; echo "session exit $$?" >> $(1)
check_verdict = $(CHECK_PYTHON) scripts/check_summary.py $(1) $(2)

.PHONY: checks check-floorplan check-through-bus check-slvt-share check-port-skew \
	check-acc-loop-slack check-clock-slew check-scan-flush check-fourstate check-fourstate-netlist check-spares check-faults

checks: check-floorplan check-through-bus check-slvt-share check-port-skew check-acc-loop-slack \
	check-clock-slew check-scan-flush check-fourstate

check-floorplan:
	@$(call check_session,$(CHECK_BUILD)/floorplan/check.log, \
	  CHECK_DEF=$(CHECK_PLACED_DEF) CHECK_FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) CHECK_CONFIG=$(CHECK_CONFIG) \
	  $(if $(CHECK_CHAIN_DEF),CHECK_PART=placed), \
	  scripts/check_floorplan.tcl)
	$(if $(CHECK_CHAIN_DEF),@$(call check_session,$(CHECK_BUILD)/floorplan/final.log, \
	  CHECK_DEF=$(CHECK_CHAIN_DEF) CHECK_FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) CHECK_CONFIG=$(CHECK_CONFIG) CHECK_PART=final, \
	  scripts/check_floorplan.tcl))
	@$(call check_verdict,floorplan,$(CHECK_BUILD)/floorplan/check.log $(if $(CHECK_CHAIN_DEF),$(CHECK_BUILD)/floorplan/final.log))

check-through-bus: $(if $(CHECK_BUS_BENCH),$(CHECK_MODELS))
	@$(call check_session,$(CHECK_BUILD)/through_bus/check.log,CHECK_NETLIST=$(CHECK_BUS_NETLIST), \
	  scripts/check_through_bus.tcl)
	@for run in $(if $(CHECK_BUS_BENCH),$(CHECK_BUS_BENCH_RUNS)); do \
	  log=$(CHECK_BUILD)/through_bus/$$(echo $$run | tr '=,' '-_').log; \
	  $(CHECK_SIMULATOR) -nospecify --timescale 1ns/1ps --top shawville_cpe_tb $(CHECK_BUS_BENCH) $(CHECK_BUS_BENCH_NETLIST) \
	    -v $(CHECK_MODELS) -v $(CHECK_SRAM_MODEL) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(CHECK_BUS_BENCH_PERIOD) \
	    > $$log 2>&1; \
	  status=$$?; \
	  words=$$(sed -n 's/.*through-bus words \([0-9]*\).*/\1/p' $$log); \
	  cycles=$$(sed -n 's/^FIGURE through_cycles //p' $$log); \
	  verdict=FAIL; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && [ "$$cycles" = 2 ] && verdict=PASS; \
	  echo "PART through_bus $$run $$verdict $${words:-no} words, each after $${cycles:-no} cycles" >> $$log; \
	  echo "session exit $$status" >> $$log; \
	done
	@$(call check_verdict,through_bus,$(CHECK_BUILD)/through_bus/check.log \
	  $(foreach run,$(if $(CHECK_BUS_BENCH),$(CHECK_BUS_BENCH_RUNS)),$(CHECK_BUILD)/through_bus/$(subst $(comma),_,$(subst =,-,$(run))).log))

check-slvt-share:
	@$(call check_session,$(CHECK_BUILD)/slvt_share/check.log,CHECK_DESIGN=$(CHECK_SLVT_DESIGN), \
	  scripts/check_slvt_share.tcl)
	@$(call check_verdict,slvt_share,$(CHECK_BUILD)/slvt_share/check.log)

# only a layout with spare groups has this check, so it stays out of checks
check-spares:
	@$(call check_session,$(CHECK_BUILD)/spares/check.log,CHECK_DESIGN=$(CHECK_SPARES_DESIGN), \
	  scripts/check_spares.tcl)
	@$(call check_verdict,spares,$(CHECK_BUILD)/spares/check.log)

# timing checks take one corner a session, as sign-off does
check-port-skew:
	@for corner in SS FF; do \
	  $(call check_session,$(CHECK_BUILD)/port_skew/$$corner.log, \
	    CHECK_CORNER=$$corner CHECK_DESIGN=$(CHECK_FINAL_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CHECK_FUNC_SDC), \
	    scripts/check_port_skew.tcl); \
	done
	@$(call check_verdict,port_skew,$(CHECK_BUILD)/port_skew/SS.log $(CHECK_BUILD)/port_skew/FF.log)

check-acc-loop-slack:
	@for corner in SS FF; do \
	  $(call check_session,$(CHECK_BUILD)/acc_loop_slack/$$corner.log, \
	    CHECK_CORNER=$$corner CHECK_DESIGN=$(CHECK_FINAL_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CHECK_FUNC_SDC), \
	    scripts/check_acc_loop_slack.tcl); \
	done
	@$(call check_verdict,acc_loop_slack,$(CHECK_BUILD)/acc_loop_slack/SS.log $(CHECK_BUILD)/acc_loop_slack/FF.log)

check-clock-slew:
	@for corner in SS FF; do \
	  for mode in func shift; do \
	    sdc=$(CHECK_FUNC_SDC); [ $$mode = func ] || sdc=$(CHECK_SHIFT_SDC); \
	    $(call check_session,$(CHECK_BUILD)/clock_slew/$$corner-$$mode.log, \
	      CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DESIGN=$(CHECK_FINAL_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$$sdc, \
	      scripts/check_clock_slew.tcl); \
	  done; \
	done
	@$(call check_verdict,clock_slew,$(foreach corner,SS FF,$(foreach mode,func shift,$(CHECK_BUILD)/clock_slew/$(corner)-$(mode).log)))

# the kit's cell models are typical RVT only, so the other thresholds are renamed copies
$(CHECK_MODELS): $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)
	@mkdir -p $(dir $@)
	@{ sed -n '/^primitive/,/^endprimitive/p' $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
	  for vt in R L SL; do \
	    for file in $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v; do \
	      sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; \
	    done; \
	  done; } > $@.part && mv $@.part $@

check-scan-flush: $(CHECK_MODELS)
	@rm -f $(CHECK_BUILD)/scan_flush/scan_chains.svh
	@$(call check_session,$(CHECK_BUILD)/scan_flush/chains.log, \
	  CHECK_NETLIST=$(CHECK_FINAL_NETLIST) CHECK_CHAINS=$(CHECK_BUILD)/scan_flush/scan_chains.svh, \
	  scripts/scan_chains.tcl)
	@$(CHECK_SIMULATOR) -nospecify +incdir+$(CHECK_BUILD)/scan_flush --top scan_flush_tb $(CHECK_SCAN_FLUSH_BENCH) \
	  $(CHECK_FINAL_NETLIST) -v $(CHECK_MODELS) -v $(CHECK_SRAM_MODEL) > $(CHECK_BUILD)/scan_flush/simulation.log 2>&1; \
	  echo "session exit $$?" >> $(CHECK_BUILD)/scan_flush/simulation.log
	@$(call check_verdict,scan_flush,$(CHECK_BUILD)/scan_flush/chains.log $(CHECK_BUILD)/scan_flush/simulation.log)

check-fourstate:
	@mkdir -p $(CHECK_BUILD)/fourstate
	@$(CHECK_SIMULATOR) --top fourstate_tb $(CHECK_FOURSTATE_BENCH) $(CHECK_FOURSTATE_SOURCES) \
	  > $(CHECK_BUILD)/fourstate/simulation.log 2>&1; echo "session exit $$?" >> $(CHECK_BUILD)/fourstate/simulation.log
	@$(call check_verdict,fourstate,$(CHECK_BUILD)/fourstate/simulation.log)

check-fourstate-netlist: $(CHECK_MODELS)
	@mkdir -p $(CHECK_BUILD)/fourstate_netlist
	@$(CHECK_SIMULATOR) -nospecify --top fourstate_tb $(CHECK_FOURSTATE_BENCH) $(CHECK_BUS_NETLIST) -v $(CHECK_MODELS) \
	  -v $(CHECK_SRAM_MODEL) > $(CHECK_BUILD)/fourstate_netlist/simulation.log 2>&1; \
	  echo "session exit $$?" >> $(CHECK_BUILD)/fourstate_netlist/simulation.log
	@$(call check_verdict,fourstate,$(CHECK_BUILD)/fourstate_netlist/simulation.log)

check-faults:
	@bash tests/run_check_faults.sh

# hand-off views against the final layout they came from, after make handoff
CHECK_VIEWS ?= build/handoff
CHECK_VIEWS_RESULTS ?= build/flow/results/asap7/shawville_cpe/eco
CHECK_VIEWS_BUILD = $(CHECK_BUILD)/views
CHECK_FUNC_SDC_SOURCE ?= $(dir $(CHECK_FUNC_SDC))flow.sdc

# $(call check_script,LOG,ARGUMENTS)
check_script = mkdir -p $(dir $(1)); $(CHECK_PYTHON) $(2) > $(1) 2>&1; echo "session exit $$?" >> $(1)

# the timing sessions read the functional SDC without its input drivers, as the timing views were written
.PHONY: check-views
check-views:
	@rm -rf $(CHECK_VIEWS_BUILD)
	@mkdir -p $(CHECK_VIEWS_BUILD)
	@-cp $(CHECK_FUNC_SDC) $(CHECK_VIEWS_BUILD)/func.sdc
	@-sed '/set_driving_cell/d' $(CHECK_FUNC_SDC_SOURCE) > $(CHECK_VIEWS_BUILD)/$(notdir $(CHECK_FUNC_SDC_SOURCE))
	@for corner in SS FF; do \
	  $(call check_session,$(CHECK_VIEWS_BUILD)/$$corner.log, \
	    FLOW_HOME=$(FLOW_HOME) CHECK_CORNER=$$corner CHECK_ODB=$(CHECK_VIEWS_RESULTS)/6_final.odb \
	    CHECK_SPEF=$(CHECK_VIEWS_RESULTS)/6_final.spef CHECK_SDC=$(CHECK_VIEWS_BUILD)/func.sdc \
	    CHECK_MEASURES=$(CHECK_VIEWS_BUILD)/$$corner.txt, \
	    scripts/view_timing.tcl); \
	done
	@$(call check_script,$(CHECK_VIEWS_BUILD)/lef.log, \
	  scripts/check_views.py lef --lef $(CHECK_VIEWS)/shawville_cpe.lef --def $(CHECK_VIEWS_RESULTS)/6_final.def)
	@$(call check_script,$(CHECK_VIEWS_BUILD)/liberty.log, \
	  scripts/check_views.py liberty --corner SS $(CHECK_VIEWS)/shawville_cpe_ss.lib $(CHECK_VIEWS_BUILD)/SS.txt \
	  --corner FF $(CHECK_VIEWS)/shawville_cpe_ff.lib $(CHECK_VIEWS_BUILD)/FF.txt)
	@$(call check_script,$(CHECK_VIEWS_BUILD)/names.log, \
	  scripts/check_views.py names --netlist $(CHECK_VIEWS)/shawville_cpe.v --spef $(CHECK_VIEWS)/shawville_cpe.spef \
	  --sdc $(CHECK_VIEWS)/shawville_cpe_func.sdc --sdc $(CHECK_VIEWS)/shawville_cpe_shift.sdc \
	  $(foreach kind,v spef gds,--copy $(CHECK_VIEWS)/shawville_cpe.$(kind)=$(CHECK_VIEWS_RESULTS)/6_final.$(kind)))
	@$(call check_verdict,views,$(foreach part,SS FF lef liberty names,$(CHECK_VIEWS_BUILD)/$(part).log))

# probe of the one arc that the views check found apart: which cell arc on its worst path the view writer times
# differently from the timer (scripts/view_arc_probe.tcl); a diagnosis, run after check-views, that judges nothing
VIEW_PROBE_ARC ?= dr_ready fall hold
.PHONY: probe-views
probe-views:
	@test -f $(CHECK_VIEWS_BUILD)/func.sdc || { echo "run make check-views first"; exit 1; }
	@for corner in SS FF; do \
	  rm -rf $(CHECK_VIEWS_BUILD)/probe-$$corner; \
	  set -- $(VIEW_PROBE_ARC); \
	  $(call check_session,$(CHECK_VIEWS_BUILD)/probe-$$corner.log, \
	    FLOW_HOME=$(FLOW_HOME) CHECK_CORNER=$$corner CHECK_ODB=$(CHECK_VIEWS_RESULTS)/6_final.odb \
	    CHECK_SPEF=$(CHECK_VIEWS_RESULTS)/6_final.spef CHECK_SDC=$(CHECK_VIEWS_BUILD)/func.sdc \
	    CHECK_PORT=$$1 CHECK_EDGE=$$2 CHECK_KIND=$$3 CHECK_OUT=$(CHECK_VIEWS_BUILD)/probe-$$corner \
	    CHECK_MEASURES=$(CHECK_VIEWS_BUILD)/probe-$$corner.txt, \
	    scripts/view_arc_probe.tcl); \
	  grep -q "^PART view_probe $$corner PASS" $(CHECK_VIEWS_BUILD)/probe-$$corner.log \
	    || { tail -20 $(CHECK_VIEWS_BUILD)/probe-$$corner.log; exit 1; }; \
	  $(CHECK_PYTHON) scripts/check_views.py probe $(CHECK_VIEWS_BUILD)/probe-$$corner.txt || exit 1; \
	done

# global-route trial of layer adjustments on the clock-tree database (flow/grt_trial.tcl); its log is the result
GRT_TRIAL_M6 ?= 0.15
GRT_TRIAL_M3 ?= 0.25
GRT_TRIAL_LOG = $(CHECK_BUILD)/grt_trial/m6_$(GRT_TRIAL_M6)_m3_$(GRT_TRIAL_M3).log
.PHONY: trial-global-route
trial-global-route:
	@mkdir -p $(dir $(GRT_TRIAL_LOG))
	@GRT_TRIAL_ODB=build/flow/results/asap7/shawville_cpe/base/4_1_cts.odb GRT_TRIAL_M6=$(GRT_TRIAL_M6) \
	  GRT_TRIAL_M3=$(GRT_TRIAL_M3) timeout 900 laypnr -exit -no_init -threads 2 flow/grt_trial.tcl > $(GRT_TRIAL_LOG) 2>&1 \
	  || { tail -20 $(GRT_TRIAL_LOG); exit 1; }
	@grep -E 'GRT-(9038|9010|9011)|Total wirelength' $(GRT_TRIAL_LOG) | tail -4

.PHONY: check-views-faults
check-views-faults:
	@bash tests/run_check_faults.sh views

# A known load, one capture edge with scan_en changed as the shift rule allows, and an unload. Only the grade runs
# it, since only its layout times scan_en at the shift period.
CHECK_SCAN_CAPTURE_BENCH ?= scripts/scan_capture_tb.sv scripts/scan_en_shift_rule.sv

.PHONY: check-scan-capture
check-scan-capture: $(CHECK_MODELS)
	@rm -f $(CHECK_BUILD)/scan_capture/scan_capture_chains.svh
	@$(call check_session,$(CHECK_BUILD)/scan_capture/chains.log, \
	  CHECK_NETLIST=$(CHECK_FINAL_NETLIST) CHECK_CHAINS=$(CHECK_BUILD)/scan_capture/scan_capture_chains.svh, \
	  scripts/scan_capture_chains.tcl)
	@$(CHECK_SIMULATOR) -nospecify +incdir+$(CHECK_BUILD)/scan_capture --top scan_capture_tb $(CHECK_SCAN_CAPTURE_BENCH) \
	  $(CHECK_FINAL_NETLIST) -v $(CHECK_MODELS) -v $(CHECK_SRAM_MODEL) > $(CHECK_BUILD)/scan_capture/simulation.log 2>&1; \
	  echo "session exit $$?" >> $(CHECK_BUILD)/scan_capture/simulation.log
	@$(call check_verdict,scan_capture,$(CHECK_BUILD)/scan_capture/chains.log $(CHECK_BUILD)/scan_capture/simulation.log)
