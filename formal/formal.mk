FORMAL_BUILD = build/formal
FORMAL_JOB = formal/result_queue.sby
FORMAL_TIMEOUT ?= 1800

# the broken copy pushes every result, whether the waiting PTRS burst takes it or not
FORMAL_FAULT_EDIT = s/\.push     (new_result_valid & ~(consume_result & result_empty)),/.push     (new_result_valid),/

.PHONY: prove prove-fault

prove:
	@mkdir -p $(FORMAL_BUILD)
	@timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_BUILD)/prove $(FORMAL_JOB) prove > $(FORMAL_BUILD)/prove.log 2>&1; \
	  status=$$?; \
	  grep 'summary:' $(FORMAL_BUILD)/prove.log; \
	  if [ $$status -eq 0 ] && grep -q '^PASS' $(FORMAL_BUILD)/prove/status; then \
	    echo "prove: PASS"; \
	  else \
	    echo "prove: FAIL (not proven, exit $$status, see $(FORMAL_BUILD)/prove.log)"; exit 1; \
	  fi

prove-fault:
	@mkdir -p $(FORMAL_BUILD)/fault
	@sed '$(FORMAL_FAULT_EDIT)' rtl/phase_unit.sv > $(FORMAL_BUILD)/fault/phase_unit.sv
	@if cmp -s rtl/phase_unit.sv $(FORMAL_BUILD)/fault/phase_unit.sv; then \
	  echo "prove-fault: FAIL (the edit no longer matches rtl/phase_unit.sv)"; exit 1; \
	fi
	@timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_BUILD)/fault_prove $(FORMAL_JOB) fault_prove > $(FORMAL_BUILD)/fault_prove.log 2>&1; \
	  status=$$?; \
	  grep 'summary:' $(FORMAL_BUILD)/fault_prove.log; \
	  if [ $$status -eq 2 ] && grep -q '^FAIL' $(FORMAL_BUILD)/fault_prove/status \
	     && grep -q 'failed assertion.*never_written' $(FORMAL_BUILD)/fault_prove.log; then \
	    echo "prove-fault: PASS (the broken copy fails the proof)"; \
	  else \
	    echo "prove-fault: FAIL (exit $$status, the broken copy was not refuted)"; exit 1; \
	  fi
