# ==============================================================================
# Makefile    DRE build, checks and sign-off
# ==============================================================================

SHELL   := /bin/bash
THREADS ?= 8
SIGNOFF := signoff run signoff/dre.toml

.DEFAULT_GOAL := ci

include flow/flow.mk
include scripts/checks.mk
-include flow/backend.mk
include eco/eco.mk

.PHONY: ci ci-function ci-layout cases bench mutants early

# ==============================================================================
# Function
# ==============================================================================

# The committed cases must be what the model generates now
cases:
	rm -rf build/cases
	python3 model/gen_cases.py build/cases
	for file in build/cases/*; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done

bench:
	$(SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

# Four threads, so that the layout runs beside it on the rest
mutants:
	$(SIGNOFF) -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# ==============================================================================
# Placement checks
# ==============================================================================

early: $(DRE_BUILD)/3_4_place.odb
	$(SIGNOFF) -j $(THREADS) --early $(DRE_BUILD)/3_4_place.odb --out build/signoff/early

# ==============================================================================
# Continuous integration
# ==============================================================================

ci-function: cases mutants xcheck-rtl xcheck-bad vt-share-bad

ci-layout: place check-floorplan check-floorplan-bad early
	$(MAKE) vt-share VT_SHARE_INPUT=$(DRE_BUILD)/3_4_place.odb
	$(MAKE) port-clock-bad

ci:
	$(MAKE) -j 2 ci-function ci-layout
