# ==============================================================================
# checks.mk    Own checks beside sign-off
# ==============================================================================

DRE_ROOT     ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DRE_BUILD    ?= $(DRE_ROOT)/build/dre
FLOW_HOME    ?= /opt/orfs/flow
OPENROAD     ?= openroad
CHECKS_BUILD ?= $(DRE_ROOT)/build/checks

# Inputs, which a stage later in the flow may replace
XCHECK_NETLIST  ?= $(DRE_BUILD)/1_synth.v
SCAN_NETLIST    ?= $(DRE_BUILD)/3_4_place.odb
VT_SHARE_INPUT  ?= $(DRE_BUILD)/final/dre.odb
PORT_CLOCK_DB   ?= $(DRE_BUILD)/final/dre.odb
PORT_CLOCK_SPEF ?=

# OpenROAD jobs of these checks run on 4 threads at most
CHECK_ENV = DRE_ROOT=$(DRE_ROOT) DRE_BUILD=$(DRE_BUILD) FLOW_HOME=$(FLOW_HOME) THREADS=4

.PHONY: xcheck xcheck-rtl xcheck-bad scan-shift scan-shift-bad vt-share vt-share-bad port-clock port-clock-bad

# ==============================================================================
# Four-state reset check
# ==============================================================================

xcheck-rtl:
	python3 $(DRE_ROOT)/scripts/xcheck.py --out $(CHECKS_BUILD)/xcheck_rtl

xcheck: xcheck-rtl
	python3 $(DRE_ROOT)/scripts/xcheck.py --netlist $(XCHECK_NETLIST) --out $(CHECKS_BUILD)/xcheck_netlist

# The patched copy must show an unknown s_axis_tready, and nothing else counts
xcheck-bad:
	@mkdir -p $(CHECKS_BUILD)
	python3 $(DRE_ROOT)/scripts/xcheck.py --patch $(DRE_ROOT)/tests/cases/xcheck_ready_reset.patch \
	    --out $(CHECKS_BUILD)/xcheck_bad > $(CHECKS_BUILD)/xcheck_bad.log 2>&1; \
	    status=$$?; cat $(CHECKS_BUILD)/xcheck_bad.log; \
	    if [ $$status -eq 0 ]; then echo "xcheck passed the bad case"; exit 1; fi; \
	    grep -q "^XCHECK FAIL edge .*s_axis_tready x" $(CHECKS_BUILD)/xcheck_bad.log \
	        || { echo "xcheck failed on the bad case for another reason"; exit 1; }
	@echo "xcheck failed on the bad case, as it must"

# ==============================================================================
# Scan shift
# ==============================================================================

scan-shift:
	python3 $(DRE_ROOT)/scripts/scan_shift.py $(SCAN_NETLIST) --out $(CHECKS_BUILD)/scan

# Every planted fault must make the check fail, and the correct lockup
# latches must pass it
scan-shift-bad:
	python3 $(DRE_ROOT)/scripts/scan_shift.py $(SCAN_NETLIST) --faults $(DRE_ROOT)/tests/cases/scan_shift_faults.txt \
	    --faults $(DRE_ROOT)/tests/cases/scan_shift_lockup.txt --out $(CHECKS_BUILD)/scan_bad

# ==============================================================================
# SLVT share
# ==============================================================================

vt-share:
	VT_INPUT=$(VT_SHARE_INPUT) $(OPENROAD) -no_init -exit -threads 1 $(DRE_ROOT)/scripts/vt_share.tcl

vt-share-bad:
	@mkdir -p $(CHECKS_BUILD)
	VT_INPUT=$(DRE_ROOT)/tests/cases/vt_share_slvt.v $(OPENROAD) -no_init -exit -threads 1 \
	    $(DRE_ROOT)/scripts/vt_share.tcl > $(CHECKS_BUILD)/vt_share_bad.log 2>&1; \
	    status=$$?; tail -7 $(CHECKS_BUILD)/vt_share_bad.log; \
	    if [ $$status -eq 0 ]; then echo "vt_share passed the bad case"; exit 1; fi; \
	    grep -q "^VT SHARE FAIL SLVT 57.14%" $(CHECKS_BUILD)/vt_share_bad.log \
	        || { echo "vt_share failed on the bad case for another reason"; exit 1; }
	@echo "vt_share failed on the bad case, as it must"

# ==============================================================================
# Clock at the port registers
# ==============================================================================

# Each corner is timed in a session of its own
PORT_CLOCK_CORNERS ?= ss ff
PORT_CLOCK_THREADS ?= 2
PORT_CLOCK_RUN      = $(CHECK_ENV) THREADS=$(PORT_CLOCK_THREADS) $(OPENROAD) -no_init -exit \
                      -threads $(PORT_CLOCK_THREADS) $(DRE_ROOT)/scripts/port_clock.tcl

port-clock:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for corner in $(PORT_CLOCK_CORNERS); do \
	    report=$(CHECKS_BUILD)/port_clock_$$corner.txt; \
	    PORT_CLOCK_CORNER=$$corner PORT_CLOCK_DB=$(PORT_CLOCK_DB) PORT_CLOCK_SPEF=$(PORT_CLOCK_SPEF) \
	        $(PORT_CLOCK_RUN) > $$report 2>&1 || status=1; \
	    cat $$report; \
	    grep -q "^PORT CLOCK DONE" $$report || status=1; \
	done; \
	exit $$status

# A placed database before the clock tree must be refused, and so must a
# SPEF that is named but absent
port-clock-bad:
	@mkdir -p $(CHECKS_BUILD)
	PORT_CLOCK_DB=$(DRE_BUILD)/3_4_place.odb PORT_CLOCK_SPEF= \
	    $(PORT_CLOCK_RUN) > $(CHECKS_BUILD)/port_clock_bad.log 2>&1; \
	    status=$$?; tail -1 $(CHECKS_BUILD)/port_clock_bad.log; \
	    if [ $$status -eq 0 ]; then echo "port_clock passed a database without a clock tree"; exit 1; fi; \
	    grep -q "^PORT CLOCK FAIL no clock tree" $(CHECKS_BUILD)/port_clock_bad.log \
	        || { echo "port_clock failed on the bad case for another reason"; exit 1; }
	PORT_CLOCK_DB=$(DRE_BUILD)/3_4_place.odb PORT_CLOCK_SPEF=$(CHECKS_BUILD)/absent/dre.spef \
	    $(PORT_CLOCK_RUN) > $(CHECKS_BUILD)/port_clock_bad_spef.log 2>&1; \
	    status=$$?; tail -1 $(CHECKS_BUILD)/port_clock_bad_spef.log; \
	    if [ $$status -eq 0 ]; then echo "port_clock passed a missing SPEF"; exit 1; fi; \
	    grep -q "^PORT CLOCK FAIL .*/absent/dre.spef is missing" $(CHECKS_BUILD)/port_clock_bad_spef.log \
	        || { echo "port_clock failed on the missing SPEF for another reason"; exit 1; }
	@echo "port_clock failed on both bad cases, as it must"
