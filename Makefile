# ==============================================================================
# Makefile    DRE build, checks and sign-off
# ==============================================================================

SHELL   := /bin/bash
THREADS ?= 8
SIGNOFF := signoff run signoff/dre.toml -j $(THREADS)

.DEFAULT_GOAL := ci

include flow/flow.mk

.PHONY: ci bench mutants cases early signoff

# ==============================================================================
# Function
# ==============================================================================

# The committed cases must be what the model generates now
cases:
	rm -rf build/cases
	python3 model/gen_cases.py build/cases
	for file in build/cases/*; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/mutants

# ==============================================================================
# Placement checks
# ==============================================================================

early: $(DRE_BUILD)/3_4_place.odb
	$(SIGNOFF) --early $(DRE_BUILD)/3_4_place.odb --out build/signoff/early

# ==============================================================================
# Continuous integration
# ==============================================================================

ci: cases mutants place check-floorplan check-floorplan-bad early
