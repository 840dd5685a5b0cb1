# power breakdown of a sign-off run, for the run records of releases 1.1 to 1.4

POWER_BUILD = build/power
POWER_SCRIPT = scripts/power_breakdown.py

.PHONY: power-breakdown-eco1 power-breakdown-eco2 power-breakdown-g1200 power-breakdown-tall power-breakdown-fault

# POWER_RUN points at another run folder of the same release
power-breakdown-eco1: POWER_RUN ?= build/signoff/shawville_cpe-eco1
power-breakdown-eco1: POWER_CONFIG = signoff/shawville_cpe-eco1.toml
power-breakdown-eco2: POWER_RUN ?= build/signoff/shawville_cpe-eco2
power-breakdown-eco2: POWER_CONFIG = signoff/shawville_cpe-eco2.toml
power-breakdown-g1200: POWER_RUN ?= build/signoff/shawville_cpe_g1200
power-breakdown-g1200: POWER_CONFIG = signoff/shawville_cpe_g1200.toml
power-breakdown-tall: POWER_RUN ?= build/signoff/shawville_cpe_tall
power-breakdown-tall: POWER_CONFIG = signoff/shawville_cpe_tall.toml

power-breakdown-eco1 power-breakdown-eco2 power-breakdown-g1200 power-breakdown-tall: power-breakdown-%:
	mkdir -p $(POWER_BUILD)
	rm -f $(POWER_BUILD)/$*.rst
	python3 $(POWER_SCRIPT) $(POWER_RUN) --config $(POWER_CONFIG) > $(POWER_BUILD)/$*.rst.part \
		|| { rm -f $(POWER_BUILD)/$*.rst.part; exit 1; }
	mv $(POWER_BUILD)/$*.rst.part $(POWER_BUILD)/$*.rst
	cat $(POWER_BUILD)/$*.rst

# Damaged copies of a release 1.1 run, each of which must fail with its own message: the instance report cut
# in the middle of a line, the activity missing, and power_mw raised by 1 mW.
POWER_FAULT = $(POWER_BUILD)/fault
POWER_FAULT_RUN ?= build/signoff/shawville_cpe-eco1
POWER_FAULT_truncated = rm power/instances.tsv && head -c 7000000 $(abspath $(POWER_FAULT_RUN))/power/instances.tsv \
	> power/instances.tsv
POWER_FAULT_no_activity = rm activity/activity.tcl
POWER_FAULT_power_raised = python3 -c 'import json; report = json.load(open("report.json")); \
	report["figures"]["power_mw"] += 1.0; json.dump(report, open("report.json", "w"), indent=1)'

define power_fault
	rm -rf $(POWER_FAULT)/$(1)
	mkdir -p $(POWER_FAULT)/$(1)/power $(POWER_FAULT)/$(1)/activity
	cp $(POWER_FAULT_RUN)/report.json $(POWER_FAULT)/$(1)/
	ln -s $(abspath $(POWER_FAULT_RUN))/power/instances.tsv $(POWER_FAULT)/$(1)/power/
	ln -s $(abspath $(POWER_FAULT_RUN))/activity/activity.tcl $(POWER_FAULT)/$(1)/activity/
	cd $(POWER_FAULT)/$(1) && $(POWER_FAULT_$(1))
	python3 $(POWER_SCRIPT) $(POWER_FAULT)/$(1) --config signoff/shawville_cpe-eco1.toml \
		> $(POWER_FAULT)/$(1).log 2>&1; status=$$?; cat $(POWER_FAULT)/$(1).log; \
		if [ $$status -ne 0 ] && grep -q "$(2)" $(POWER_FAULT)/$(1).log; \
		then echo "fault $(1): seen"; else echo "fault $(1): not seen"; exit 1; fi
endef

power-breakdown-fault:
	$(call power_fault,truncated,unparsed line)
	$(call power_fault,no_activity,activity.tcl: No such file)
	$(call power_fault,power_raised,power_mw is)
