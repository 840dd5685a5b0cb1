# Shawville-CPE: RTL, bench, layout and sign-off

SIGNOFF_CONFIG ?= signoff/shawville_cpe.toml

.PHONY: all test ci model-check cases bench-signoff mutants signoff

all: ci

include flow/flow.mk
include flow/pictures.mk
include tools/integration.mk
include formal/formal.mk
include tools/bench.mk
include tools/checks.mk
include eco/eco.mk
include eco/eco2.mk
include flow/g1200.mk
include flow/tall.mk

# reference model and its cases
model-check:
	python3 model/test_model.py

cases:
	python3 tests/cases/generate.py

# the test command of the README: lock, design description and bench, then coverage and mutants
test: model-check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/test

# what CI runs on every landing
ci: test check-faults ci-place check-floorplan

# the whole sign-off on a layout rebuilt up to the ECO stage, then the own checks; either failing fails
SIGNOFF_FLAGS ?=
signoff:
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS); status=$$?; $(MAKE) --no-print-directory signoff-checks || status=1; exit $$status
