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
include eco/metal.mk

.PHONY: ci ci-function ci-layout cases bench mutants early eco eco-handoff metal metal-handoff lef-pins-bad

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

# Views of one ECO database and their checks against its sign-off run:
# $(1) final views, $(2) hand-off folder, $(3) log prefix, $(4) sign-off
# run, $(5) check folder
define handoff_set
	@mkdir -p $(2) $(DRE_LOGS)
	for corner in ss tt ff; do \
	    for mode in func shift; do \
	        DRE_CORNERS=$$corner DRE_HANDOFF_MODE=$$mode DRE_HANDOFF_SOURCE=$(1) DRE_HANDOFF_DIR=$(2) \
	            $(OPENROAD) -no_init -exit -threads $(THREADS) $(DRE_ROOT)/flow/handoff_sdc.tcl \
	            > $(DRE_LOGS)/$(3)_handoff_sdc_$${mode}_$$corner.log 2>&1 || { tail -20 $(DRE_LOGS)/$(3)_handoff_sdc_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	    for step in handoff handoff_flat; do \
	        DRE_CORNERS=$$corner DRE_HANDOFF_SOURCE=$(1) DRE_HANDOFF_DIR=$(2) \
	            $(OPENROAD) -no_init -exit -threads $(THREADS) $(DRE_ROOT)/flow/$$step.tcl \
	            > $(DRE_LOGS)/$(3)_$${step}_$$corner.log 2>&1 || { tail -20 $(DRE_LOGS)/$(3)_$${step}_$$corner.log; exit 1; }; \
	    done; \
	    DRE_CORNERS=$$corner DRE_HANDOFF_SOURCE=$(1) DRE_HANDOFF_DIR=$(2) \
	        $(STA) -no_init -no_splash -threads 1 -exit $(DRE_ROOT)/flow/handoff_model.tcl \
	        > $(DRE_LOGS)/$(3)_handoff_model_$$corner.log 2>&1 || { tail -20 $(DRE_LOGS)/$(3)_handoff_model_$$corner.log; exit 1; }; \
	done
	cp $(1)/dre.gds $(1)/dre.v $(1)/dre.spef $(2)/
	rm -f $(2)/dre_func.sdc $(2)/dre_shift.sdc
	ls -l $(2)
	$(HANDOFF_CHECKS) HANDOFF_VIEWS=$(2) HANDOFF_SIGNOFF=$(4) HANDOFF_OUT=$(5) handoff-checks
endef

# make handoff builds the views of all three databases
handoff: eco-handoff metal-handoff

eco-handoff: eco
	$(call handoff_set,$(ECO_DIR)/final,$(ECO_DIR)/handoff,eco,$(ECO_SIGNOFF_OUT),$(CHECKS_BUILD)/handoff/eco)

# ==============================================================================
# Start of frame change, metal only
# ==============================================================================

METAL_DIR = $(DRE_ROOT)/build/metal

# The change starts from the white level ECO's final database. Its synthesis
# serves only the equivalence check.
metal: eco
	$(MAKE) -f eco/metal_layout.mk THREADS=$(THREADS) metal-synth metal-gds

# A metal-only change keeps every pin, so its LEF pins must equal the white
# level ECO's
metal-handoff: metal
	$(call handoff_set,$(METAL_DIR)/final,$(METAL_DIR)/handoff,metal,$(METAL_SIGNOFF_OUT),$(CHECKS_BUILD)/handoff/metal)
	python3 scripts/lef_pins.py $(ECO_DIR)/handoff/dre.lef $(METAL_DIR)/handoff/dre.lef
	$(MAKE) lef-pins-bad

lef-pins-bad:
	@mkdir -p $(CHECKS_BUILD)
	sed -f tests/cases/lef_pins_bad.sed $(ECO_DIR)/handoff/dre.lef > $(CHECKS_BUILD)/lef_pins_bad.lef
	@python3 scripts/lef_pins.py $(ECO_DIR)/handoff/dre.lef $(CHECKS_BUILD)/lef_pins_bad.lef \
	    > $(CHECKS_BUILD)/lef_pins_bad.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/lef_pins_bad.log; \
	    if [ $$status -eq 0 ]; then echo "lef_pins passed the moved pin"; exit 1; fi; \
	    grep -q "^LEF PINS FAIL m_axis_tuser" $(CHECKS_BUILD)/lef_pins_bad.log \
	        || { echo "lef_pins failed on the moved pin for another reason"; exit 1; }
	@echo "lef_pins failed on the moved pin, as it must"

# ==============================================================================
# Continuous integration
# ==============================================================================

ci-function: cases eco-cases metal-cases mutants xcheck-rtl xcheck-bad vt-share-bad

ci-layout: place check-floorplan check-floorplan-bad early
	$(MAKE) vt-share VT_SHARE_INPUT=$(DRE_BUILD)/3_4_place.odb
	$(MAKE) port-clock-bad

ci:
	$(MAKE) -j 2 ci-function ci-layout
