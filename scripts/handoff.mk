# ==============================================================================
# handoff.mk    Hand-off SDC and timing model checks
# ==============================================================================

DRE_ROOT     ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME    ?= /opt/orfs/flow
CHECKS_BUILD ?= $(DRE_ROOT)/build/checks
STA          ?= sta

# Views of one database, sign-off's folder of the same database, and where
# the results go
HANDOFF_VIEWS   ?= $(DRE_ROOT)/build/dre/handoff
HANDOFF_SIGNOFF ?= $(DRE_ROOT)/build/signoff/full
HANDOFF_MACROS  ?= $(DRE_ROOT)/build/dre/macros
HANDOFF_OUT     ?= $(CHECKS_BUILD)/handoff/dre
HANDOFF_MODES   ?= func shift
HANDOFF_CORNERS ?= ss tt ff

# Each read-back is one plain timer session on 2 threads
HANDOFF_RUN = HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_MACROS=$(HANDOFF_MACROS) FLOW_HOME=$(FLOW_HOME) \
              $(STA) -no_init -no_splash -threads 2 -exit $(DRE_ROOT)/scripts/handoff_check.tcl
MODEL_RUN   = HANDOFF_MACROS=$(HANDOFF_MACROS) FLOW_HOME=$(FLOW_HOME) \
              $(STA) -no_init -no_splash -threads 1 -exit $(DRE_ROOT)/scripts/model_check.tcl

.PHONY: handoff-checks handoff-check handoff-check-bad model-check model-check-bad

# Every check runs, and the target fails if any of them failed
handoff-checks:
	@status=0; \
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) handoff-check || status=1; \
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) model-check || status=1; \
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) handoff-check-bad || status=1; \
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) model-check-bad || status=1; \
	exit $$status

# ==============================================================================
# Standalone SDC against sign-off
# ==============================================================================

handoff-check:
	@mkdir -p $(HANDOFF_OUT)
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        log=$(HANDOFF_OUT)/handoff_$${mode}_$$corner.log; \
	        HANDOFF_DIR=$(HANDOFF_VIEWS) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	            HANDOFF_TABLE=$(HANDOFF_OUT)/handoff_$${mode}_$$corner.tsv $(HANDOFF_RUN) > $$log 2>&1 || status=1; \
	        grep -E "^(mode|func|shift|HANDOFF CHECK) " $$log; \
	        grep -q "^HANDOFF CHECK PASS" $$log || status=1; \
	    done; \
	done; \
	exit $$status

# The planted output delay must fail east_outputs setup, and nothing else
handoff-check-bad:
	@rm -rf $(HANDOFF_OUT)/bad_sdc && mkdir -p $(HANDOFF_OUT)/bad_sdc
	sed -f $(DRE_ROOT)/tests/cases/handoff_sdc_bad.sed $(HANDOFF_VIEWS)/dre_func_ss.sdc > $(HANDOFF_OUT)/bad_sdc/dre_func_ss.sdc
	ln -s $(HANDOFF_VIEWS)/dre.v $(HANDOFF_VIEWS)/dre.spef $(HANDOFF_OUT)/bad_sdc/
	@log=$(HANDOFF_OUT)/handoff_bad.log; \
	HANDOFF_DIR=$(HANDOFF_OUT)/bad_sdc HANDOFF_MODE=func HANDOFF_CORNER=ss \
	    HANDOFF_TABLE=$(HANDOFF_OUT)/bad_sdc/handoff_func_ss.tsv $(HANDOFF_RUN) > $$log 2>&1; \
	    status=$$?; grep -E "^(mode|func|HANDOFF CHECK) " $$log; \
	    if [ $$status -eq 0 ]; then echo "handoff_check passed the bad SDC"; exit 1; fi; \
	    grep -Eq "^func +ss +east_outputs +setup .*FAIL$$" $$log && [ $$(grep -c "FAIL$$" $$log) -eq 1 ] \
	        || { echo "handoff_check failed on the bad SDC for another reason"; exit 1; }
	@echo "handoff_check failed on the bad SDC, as it must"

# ==============================================================================
# Timing model against flat timing
# ==============================================================================

# The flat figures are those of the functional read-back at the same corner
model-check:
	@mkdir -p $(HANDOFF_OUT)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_OUT)/model_$$corner.log; \
	    MODEL_LIB=$(HANDOFF_VIEWS)/dre_$$corner.lib MODEL_SDC=$(HANDOFF_VIEWS)/dre_func_$$corner.sdc \
	        MODEL_NETLIST=$(HANDOFF_VIEWS)/dre.v MODEL_FLAT=$(HANDOFF_OUT)/handoff_func_$$corner.tsv \
	        MODEL_CORNER=$$corner MODEL_WORK=$(HANDOFF_OUT)/model $(MODEL_RUN) > $$log 2>&1 || status=1; \
	    grep -E "^(mode|func|MODEL CHECK) " $$log; \
	    grep -q "^MODEL CHECK PASS" $$log || status=1; \
	done; \
	exit $$status

# The planted early arc must turn west_outputs hold from a pass on the model
# as written into a failure
MODEL_SS = MODEL_SDC=$(HANDOFF_VIEWS)/dre_func_ss.sdc MODEL_NETLIST=$(HANDOFF_VIEWS)/dre.v \
           MODEL_FLAT=$(HANDOFF_OUT)/handoff_func_ss.tsv MODEL_CORNER=ss MODEL_WORK=$(HANDOFF_OUT)/bad_model

model-check-bad:
	@rm -rf $(HANDOFF_OUT)/bad_model && mkdir -p $(HANDOFF_OUT)/bad_model
	cp $(HANDOFF_VIEWS)/dre_ss.lib $(HANDOFF_OUT)/bad_model/
	sed -f $(DRE_ROOT)/tests/cases/handoff_model_bad.sed $(HANDOFF_VIEWS)/dre_ss_early.lib > $(HANDOFF_OUT)/bad_model/dre_ss_early.lib
	@good=$(HANDOFF_OUT)/bad_model/good.log; bad=$(HANDOFF_OUT)/bad_model/bad.log; \
	MODEL_LIB=$(HANDOFF_VIEWS)/dre_ss.lib $(MODEL_SS) $(MODEL_RUN) > $$good 2>&1; \
	MODEL_LIB=$(HANDOFF_OUT)/bad_model/dre_ss.lib $(MODEL_SS) $(MODEL_RUN) > $$bad 2>&1; \
	    status=$$?; grep -E "^(mode|func|MODEL CHECK) " $$bad; \
	    grep -Eq "^func +ss +west_outputs +hold .*PASS$$" $$good \
	        || { echo "model_check fails west_outputs hold on the model as written, so the bad case proves nothing"; exit 1; }; \
	    if [ $$status -eq 0 ]; then echo "model_check passed the bad model"; exit 1; fi; \
	    grep -Eq "^func +ss +west_outputs +hold .*FAIL$$" $$bad \
	        || { echo "model_check failed on the bad model for another reason"; exit 1; }
	@echo "model_check failed on the bad model, as it must"
