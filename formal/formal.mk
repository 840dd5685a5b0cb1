FORMAL_BUILD = build/formal
FORMAL_JOB = formal/result_queue.sby
FORMAL_TIMEOUT ?= 1800
# the job file reads the broken copy from this path, wherever FORMAL_BUILD puts the job's folders
FORMAL_FAULT_COPY = build/formal/fault/phase_unit.sv

# the broken copy pushes every result, whether the waiting PTRS burst takes it or not
# Any of the queue's three properties failing refutes the broken copy. Which one the job reports, and at which step,
# depends on load: with all outputs solved on an anytime schedule, each output gets a share of clock time, so under a
# loaded machine never_written can time out and always_empty be reported first (seen in CI, step 43 against 31).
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
	@mkdir -p $(FORMAL_BUILD) $(dir $(FORMAL_FAULT_COPY))
	@sed '$(FORMAL_FAULT_EDIT)' rtl/phase_unit.sv > $(FORMAL_FAULT_COPY)
	@if cmp -s rtl/phase_unit.sv $(FORMAL_FAULT_COPY); then \
	  echo "prove-fault: FAIL (the edit no longer matches rtl/phase_unit.sv)"; exit 1; \
	fi
	@timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_BUILD)/fault_prove $(FORMAL_JOB) fault_prove > $(FORMAL_BUILD)/fault_prove.log 2>&1; \
	  status=$$?; \
	  grep 'summary:' $(FORMAL_BUILD)/fault_prove.log; \
	  if [ $$status -eq 2 ] && grep -q '^FAIL' $(FORMAL_BUILD)/fault_prove/status \
	     && grep -q 'failed assertion.*u_properties\.\(never_written\|never_read\|always_empty\) ' $(FORMAL_BUILD)/fault_prove.log; then \
	    echo "prove-fault: PASS (the broken copy fails the proof at $$(grep -o 'u_properties\.[a-z_]* .* step [0-9]*' $(FORMAL_BUILD)/fault_prove.log | head -1))"; \
	  else \
	    echo "prove-fault: FAIL (exit $$status, the broken copy was not refuted)"; exit 1; \
	  fi
