FLOW_HOME ?= /opt/orfs/flow
INTEGRATION_BUILD ?= build/integration
INTEGRATION_RUN ?= build/flow of this checkout
INTEGRATION_RESULTS ?= build/flow/results/asap7/shawville_cpe
INTEGRATION_SESSION ?= timeout 1800 laypnr -exit -no_init -threads 4
INTEGRATION_PYTHON ?= python3

# inputs, where an empty INTEGRATION_SPEF estimates the parasitics from placement
INTEGRATION_ODB ?= $(INTEGRATION_RESULTS)/eco/6_final.odb
INTEGRATION_SPEF ?= $(INTEGRATION_RESULTS)/eco/6_final.spef
INTEGRATION_DEF ?= $(INTEGRATION_RESULTS)/eco/6_final.def
INTEGRATION_CHAINS ?= $(INTEGRATION_RESULTS)/base/scan_order.txt
INTEGRATION_RECORD ?= runs/signoff.csv
INTEGRATION_RECORD_NAME ?= shawville_cpe
INTEGRATION_LIMITS ?= signoff/shawville_cpe.limits.toml
INTEGRATION_SIGNOFF_REPORT ?= build/signoff/shawville_cpe/report.json
INTEGRATION_SCRIPT ?= flow/report_integration.tcl
INTEGRATION_FUNC_SDC ?= constraints/func.sdc
INTEGRATION_SHIFT_SDC ?= constraints/shift.sdc
INTEGRATION_FLOW_SDC ?= constraints/flow.sdc

INTEGRATION_SESSIONS = SS-func FF-func SS-shift FF-shift SS-flow FF-flow

.PHONY: integration-figures

# one corner and one constraint file a session, with the chains traced in the first
integration-figures:
	@mkdir -p $(INTEGRATION_BUILD)
	@rm -f $(INTEGRATION_BUILD)/*.part $(INTEGRATION_BUILD)/figures.txt $(INTEGRATION_BUILD)/layout.txt $(foreach session,$(INTEGRATION_SESSIONS),$(INTEGRATION_BUILD)/$(session).txt)
	$(INTEGRATION_PYTHON) flow/report_integration.py --run "$(INTEGRATION_RUN)" --def $(INTEGRATION_DEF) \
	  --chains $(INTEGRATION_CHAINS) --record $(INTEGRATION_RECORD) --record-name $(INTEGRATION_RECORD_NAME) --limits $(INTEGRATION_LIMITS) \
	  --signoff-report "$(INTEGRATION_SIGNOFF_REPORT)" --out $(INTEGRATION_BUILD)/layout.txt
	@for session in $(INTEGRATION_SESSIONS); do \
	  corner=$${session%-*}; mode=$${session#*-}; chains=; \
	  [ $$session = SS-func ] && chains=$(INTEGRATION_CHAINS); \
	  sdc=$(INTEGRATION_FLOW_SDC); [ $$mode = func ] && sdc=$(INTEGRATION_FUNC_SDC); [ $$mode = shift ] && sdc=$(INTEGRATION_SHIFT_SDC); \
	  echo "session $$session"; \
	  FLOW_HOME=$(FLOW_HOME) REPORT_CORNER=$$corner REPORT_MODE=$$mode REPORT_SDC=$$sdc \
	    REPORT_ODB=$(INTEGRATION_ODB) REPORT_SPEF="$(INTEGRATION_SPEF)" REPORT_CHAINS="$$chains" \
	    REPORT_RUN="$(INTEGRATION_RUN)" REPORT_OUT=$(INTEGRATION_BUILD)/$$session.txt \
	    $(INTEGRATION_SESSION) $(INTEGRATION_SCRIPT) > $(INTEGRATION_BUILD)/$$session.log 2>&1 \
	    || { tail -5 $(INTEGRATION_BUILD)/$$session.log; exit 1; }; \
	  [ -f $(INTEGRATION_BUILD)/$$session.txt ] || { echo "$$session wrote no report"; exit 1; }; \
	done
	@cat $(INTEGRATION_BUILD)/layout.txt $(foreach session,$(INTEGRATION_SESSIONS),$(INTEGRATION_BUILD)/$(session).txt) \
	  > $(INTEGRATION_BUILD)/figures.txt
	@echo "figures in $(INTEGRATION_BUILD)/figures.txt"
