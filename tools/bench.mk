# top-level testbench in Verilator and in Poppy

BENCH_BUILD ?= build/bench
BENCH_TOP := shawville_cpe_tb
BENCH_FILES := tb/models/fakeram7_256x256.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/shawville_cpe_tb.sv
BENCH_RTL := $(shell cat rtl/files.f 2>/dev/null)
BENCH_PERIOD := 0.941
BENCH_RUNS := test=workload test=maps,seed=1,gaps=10 test=map_change test=short_alloc \
	test=bursts,seed=2,gaps=5 test=core_reset test=axi_reset test=saturation test=buffer_full \
	test=registers test=random,seed=3,gaps=20 test=crossings
BENCH_START_SEEDS := 11 12 13

BENCH_VERILATOR := $(BENCH_BUILD)/verilator/V$(BENCH_TOP)
BENCH_POPPY := poppy sim -f rtl/files.f $(BENCH_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps \
	--threads 1 --build-threads 2 --cache $(BENCH_BUILD)/poppy/cache

# a run passes when the bench's last line is BENCH PASS; Verilator's closing lines start with "- "
define bench_verdict
	if [ $$code -eq 0 ] && ! grep -qE '^(BENCH FAIL|ERROR|%Error)' $$log \
	    && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "pass  $$run  $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	else \
	  echo "FAIL  $$run  (log $$log)"; grep -E '^(ERROR|%Error)' $$log | head -n 5; failed=1; \
	fi
endef

.PHONY: bench bench-verilator bench-poppy bench-poppy-random

bench: bench-verilator bench-poppy

$(BENCH_VERILATOR): rtl/files.f $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/verilator -f rtl/files.f $(BENCH_FILES) \
	  > $(BENCH_BUILD)/verilator/build.log 2>&1 || { tail -n 20 $(BENCH_BUILD)/verilator/build.log; exit 1; }

bench-verilator: $(BENCH_VERILATOR)
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/verilator/$$(echo $$run | tr '=,' '-_').log; \
	  timeout 120 ./$(BENCH_VERILATOR) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; $(bench_verdict); \
	done; exit $$failed

# four states from X
bench-poppy:
	@mkdir -p $(BENCH_BUILD)/poppy
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/poppy/$$(echo $$run | tr '=,' '-_').log; \
	  timeout 300 $(BENCH_POPPY) --seed 1 +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1; \
	  code=$$?; $(bench_verdict); \
	done; exit $$failed

# the design in two states from random start states, which the bench cannot set itself
bench-poppy-random:
	@mkdir -p $(BENCH_BUILD)/poppy-random
	@failed=0; for start in $(BENCH_START_SEEDS); do for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/poppy-random/$$start-$$(echo $$run | tr '=,' '-_').log; \
	  timeout 300 $(BENCH_POPPY) --seed $$start --two-state=random:$$start --two-state-module shawville_cpe \
	    +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; run="$$run start=$$start"; $(bench_verdict); \
	done; done; exit $$failed
