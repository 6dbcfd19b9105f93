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

.PHONY: ci ci-function ci-layout cases bench mutants early eco eco-handoff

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
# White level ECO
# ==============================================================================

ECO_DIR = $(DRE_ROOT)/build/eco

# The ECO starts from the frozen routed database and leaves it untouched
eco: final
	$(MAKE) -f eco/eco_layout.mk THREADS=$(THREADS) eco-gds

# make handoff builds the views of both databases
handoff: eco-handoff

eco-handoff: eco
	@mkdir -p $(ECO_DIR)/handoff $(DRE_LOGS)
	for corner in ss tt ff; do \
	    for mode in func shift; do \
	        DRE_CORNERS=$$corner DRE_HANDOFF_MODE=$$mode DRE_HANDOFF_SOURCE=$(ECO_DIR)/final DRE_HANDOFF_DIR=$(ECO_DIR)/handoff \
	            $(OPENROAD) -no_init -exit -threads $(THREADS) $(DRE_ROOT)/flow/handoff_sdc.tcl \
	            > $(DRE_LOGS)/eco_handoff_sdc_$${mode}_$$corner.log 2>&1 || { tail -20 $(DRE_LOGS)/eco_handoff_sdc_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	    for step in handoff handoff_flat; do \
	        DRE_CORNERS=$$corner DRE_HANDOFF_SOURCE=$(ECO_DIR)/final DRE_HANDOFF_DIR=$(ECO_DIR)/handoff \
	            $(OPENROAD) -no_init -exit -threads $(THREADS) $(DRE_ROOT)/flow/$$step.tcl \
	            > $(DRE_LOGS)/eco_$${step}_$$corner.log 2>&1 || { tail -20 $(DRE_LOGS)/eco_$${step}_$$corner.log; exit 1; }; \
	    done; \
	    DRE_CORNERS=$$corner DRE_HANDOFF_SOURCE=$(ECO_DIR)/final DRE_HANDOFF_DIR=$(ECO_DIR)/handoff \
	        $(STA) -no_init -no_splash -threads 1 -exit $(DRE_ROOT)/flow/handoff_model.tcl \
	        > $(DRE_LOGS)/eco_handoff_model_$$corner.log 2>&1 || { tail -20 $(DRE_LOGS)/eco_handoff_model_$$corner.log; exit 1; }; \
	done
	cp $(ECO_DIR)/final/dre.gds $(ECO_DIR)/final/dre.v $(ECO_DIR)/final/dre.spef $(ECO_DIR)/handoff/
	rm -f $(ECO_DIR)/handoff/dre_func.sdc $(ECO_DIR)/handoff/dre_shift.sdc
	ls -l $(ECO_DIR)/handoff
	$(HANDOFF_CHECKS) HANDOFF_VIEWS=$(ECO_DIR)/handoff HANDOFF_SIGNOFF=$(ECO_SIGNOFF_OUT) \
	    HANDOFF_OUT=$(CHECKS_BUILD)/handoff/eco handoff-checks

# ==============================================================================
# Continuous integration
# ==============================================================================

ci-function: cases mutants xcheck-rtl xcheck-bad vt-share-bad

ci-layout: place check-floorplan check-floorplan-bad early
	$(MAKE) vt-share VT_SHARE_INPUT=$(DRE_BUILD)/3_4_place.odb
	$(MAKE) port-clock-bad

ci:
	$(MAKE) -j 2 ci-function ci-layout
