ECO2_FORMAL_BUILD = build/formal-eco2
ECO2_FORMAL_JOB = formal/sram_gate.sby
ECO2_FORMAL_BANK = build/eco2/src/rtl/sram_bank.sv
ECO2_FORMAL_TIMEOUT ?= 120

# broken copies of the bank, neither seen at its ports: the SRAM gate held open, and the SRAM gate opened by the
# request a cycle ahead of the registered access
ECO2_FORMAL_EDIT_open = /u_sram_gate/,/);/s/\.enable   (access),/.enable   (1'b1),/
ECO2_FORMAL_EDIT_request = /u_sram_gate/,/);/s/\.enable   (access),/.enable   (enable),/

.PHONY: prove-eco2 prove-eco2-fault

prove-eco2: eco2-sources
	@mkdir -p $(ECO2_FORMAL_BUILD)
	@timeout $(ECO2_FORMAL_TIMEOUT) sby -f -d $(ECO2_FORMAL_BUILD)/prove $(ECO2_FORMAL_JOB) prove > $(ECO2_FORMAL_BUILD)/prove.log 2>&1; \
	  status=$$?; \
	  grep -E 'summary: (Elapsed clock time|engine_0 \()' $(ECO2_FORMAL_BUILD)/prove.log; \
	  if [ $$status -eq 0 ] && grep -q '^PASS' $(ECO2_FORMAL_BUILD)/prove/status; then \
	    echo "prove-eco2: PASS"; \
	  else \
	    echo "prove-eco2: FAIL (not proven, exit $$status, see $(ECO2_FORMAL_BUILD)/prove.log)"; exit 1; \
	  fi

prove-eco2-fault: prove-eco2-fault-open prove-eco2-fault-request

# left out of .PHONY because make skips pattern rules for phony targets, and no file of these names is made
prove-eco2-fault-%: eco2-sources
	@mkdir -p $(ECO2_FORMAL_BUILD)/$*
	@sed "$(ECO2_FORMAL_EDIT_$*)" $(ECO2_FORMAL_BANK) > $(ECO2_FORMAL_BUILD)/$*/sram_bank.sv
	@if cmp -s $(ECO2_FORMAL_BANK) $(ECO2_FORMAL_BUILD)/$*/sram_bank.sv; then \
	  echo "$@: FAIL (the edit no longer matches $(ECO2_FORMAL_BANK))"; exit 1; \
	fi
	@timeout $(ECO2_FORMAL_TIMEOUT) sby -f -d $(ECO2_FORMAL_BUILD)/fault_$* $(ECO2_FORMAL_JOB) fault_$* > $(ECO2_FORMAL_BUILD)/fault_$*.log 2>&1; \
	  status=$$?; \
	  grep -E 'summary: (Elapsed clock time|engine_0 \(|  failed assertion)' $(ECO2_FORMAL_BUILD)/fault_$*.log; \
	  if [ $$status -eq 2 ] && grep -q '^FAIL' $(ECO2_FORMAL_BUILD)/fault_$*/status \
	     && grep -q 'failed assertion.*sram_clock_follows_access' $(ECO2_FORMAL_BUILD)/fault_$*.log; then \
	    echo "$@: PASS (the broken copy fails the proof)"; \
	  else \
	    echo "$@: FAIL (exit $$status, the broken copy was not refuted)"; exit 1; \
	  fi
