# ==============================================================================
# flow.mk    DRE build from synthesis through placement
# ==============================================================================

DRE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DRE_BUILD ?= $(DRE_ROOT)/build/dre
DRE_LEVEL ?= dre
THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad

DRE_STAMPS = $(DRE_BUILD)/stamps
DRE_LOGS   = $(DRE_BUILD)/logs

export DRE_ROOT DRE_BUILD DRE_LEVEL THREADS FLOW_HOME

.PHONY: macro-views synth floorplan place place-report check-floorplan check-floorplan-bad FORCE

# Rewrite $(1) only when the hash of the files in $(2) changes, so that a
# stage runs again when the content of its inputs changes, never for a date.
define content_stamp
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

# ==============================================================================
# Macro views
# ==============================================================================

MACRO_VIEW_INPUTS = $(DRE_ROOT)/flow/macros/macro_views.tcl \
                    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

$(DRE_STAMPS)/macro_views.hash: FORCE
	$(call content_stamp,$@,$(MACRO_VIEW_INPUTS))

$(DRE_BUILD)/macros/fakeregfile_128x64.lib: $(DRE_STAMPS)/macro_views.hash
	tclsh $(DRE_ROOT)/flow/macros/macro_views.tcl $(DRE_BUILD)/macros

macro-views: $(DRE_BUILD)/macros/fakeregfile_128x64.lib

# ==============================================================================
# Synthesis
# ==============================================================================

ORFS_WORK    = $(DRE_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/dre/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/dre/base

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the
# command line. DFFHQx4 has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# A level built from patched sources sets SYNTH_RTL_ROOT to the patched
# copy, whose design.json lists its files; the others read the repository's
SYNTH_RTL_ROOT ?= $(DRE_ROOT)

RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SYNTH_RTL_ROOT)/design.json 2>/dev/null)

ORFS_MAKE = env -u MAKEFLAGS -u MAKELEVEL TMPDIR=/tmp \
            make -C $(DRE_BUILD) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(DRE_ROOT)/flow/config.mk \
            WORK_HOME=$(ORFS_WORK) \
            MACRO_VIEW_DIR=$(DRE_BUILD)/macros \
            NUM_CORES=$(THREADS) \
            DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
            $(if $(filter-out $(DRE_ROOT),$(SYNTH_RTL_ROOT)),VERILOG_FILES='$(addprefix $(SYNTH_RTL_ROOT)/,$(RTL_FILES))')

SYNTH_INPUTS = $(SYNTH_RTL_ROOT)/design.json \
               $(addprefix $(SYNTH_RTL_ROOT)/,$(RTL_FILES)) \
               $(DRE_ROOT)/flow/config.mk \
               $(DRE_ROOT)/constraints/dre_flow.sdc \
               $(DRE_ROOT)/constraints/dre_func.sdc \
               $(DRE_STAMPS)/macro_views.hash

$(DRE_STAMPS)/synth.hash: $(DRE_STAMPS)/macro_views.hash $(SYNTH_RTL_ROOT)/design.json FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS))

$(DRE_BUILD)/1_synth.odb: $(DRE_STAMPS)/synth.hash | $(DRE_BUILD)/macros/fakeregfile_128x64.lib
	@mkdir -p $(DRE_LOGS)
	@test -n "$(RTL_FILES)" || (echo "no RTL files in $(SYNTH_RTL_ROOT)/design.json"; exit 1)
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth > $(DRE_LOGS)/1_synth.log 2>&1
	cp $(ORFS_RESULTS)/1_2_yosys.v $(DRE_BUILD)/1_synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(DRE_BUILD)/1_synth_stat.txt
	@mkdir -p $(DRE_BUILD)/reports
	tclsh $(DRE_ROOT)/flow/cell_count.tcl $(DRE_BUILD)/1_synth_stat.txt | tee $(DRE_BUILD)/reports/synth_cells.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

synth: $(DRE_BUILD)/1_synth.odb

# ==============================================================================
# Floorplan and placement
# ==============================================================================

# Each stage reads the database of the one before and writes its own. Its
# stamp covers its script, the shared setup, the constraints and the stamp
# of the stage before, and the outline settings of the level.
STAGE_COMMON = $(DRE_ROOT)/flow/setup.tcl \
               $(DRE_ROOT)/flow/levels/$(DRE_LEVEL).tcl \
               $(DRE_ROOT)/constraints/dre_flow.sdc \
               $(DRE_ROOT)/constraints/dre_func.sdc

# $(1) stage script, $(2) stamp before, $(3) database written
define stage
$(DRE_STAMPS)/$(1).hash: $(DRE_STAMPS)/$(2).hash FORCE
	$$(call content_stamp,$$@,$(DRE_ROOT)/flow/$(1).tcl $(STAGE_COMMON) $(DRE_STAMPS)/$(2).hash)

$(DRE_BUILD)/$(3): $(DRE_STAMPS)/$(1).hash | $(DRE_BUILD)/$(4)
	@mkdir -p $(DRE_LOGS)
	$(OPENROAD) -no_init -exit -threads $(THREADS) $(DRE_ROOT)/flow/$(1).tcl > $(DRE_LOGS)/$(3:.odb=.log) 2>&1 \
	    || (tail -20 $(DRE_LOGS)/$(3:.odb=.log); exit 1)
endef

$(eval $(call stage,floorplan,synth,2_1_floorplan.odb,1_synth.odb))
$(eval $(call stage,macro_place,floorplan,2_2_macro_place.odb,2_1_floorplan.odb))
$(eval $(call stage,pin_place,macro_place,2_3_pin_place.odb,2_2_macro_place.odb))
$(eval $(call stage,taps,pin_place,2_4_taps.odb,2_3_pin_place.odb))
$(eval $(call stage,scan_swap,taps,2_5_scan_swap.odb,2_4_taps.odb))
$(eval $(call stage,pdn,scan_swap,2_6_pdn.odb,2_5_scan_swap.odb))
$(eval $(call stage,global_place,pdn,3_1_global_place.odb,2_6_pdn.odb))
$(eval $(call stage,spares,global_place,3_1_spares.odb,3_1_global_place.odb))
$(eval $(call stage,scan_stitch,spares,3_2_scan_stitch.odb,3_1_spares.odb))
$(eval $(call stage,repair,scan_stitch,3_3_repair.odb,3_2_scan_stitch.odb))
$(eval $(call stage,detail_place,repair,3_4_place.odb,3_3_repair.odb))

floorplan: $(DRE_BUILD)/2_6_pdn.odb
place: $(DRE_BUILD)/3_4_place.odb

# Timing, cell mix, congestion and pictures of the placed design
$(DRE_STAMPS)/place_report.hash: $(DRE_STAMPS)/detail_place.hash FORCE
	$(call content_stamp,$@,$(DRE_ROOT)/flow/place_report.tcl $(STAGE_COMMON) $(DRE_STAMPS)/detail_place.hash)

$(DRE_BUILD)/reports/place_summary.txt: $(DRE_STAMPS)/place_report.hash | $(DRE_BUILD)/3_4_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(THREADS) $(DRE_ROOT)/flow/place_report.tcl \
	    > $(DRE_LOGS)/3_place_report.log 2>&1 || (tail -20 $(DRE_LOGS)/3_place_report.log; exit 1)
	cat $@

place-report: $(DRE_BUILD)/reports/place_summary.txt

# ==============================================================================
# Floorplan and scan targets
# ==============================================================================

# CHECK_PLACED names a routed view to judge instead of the placement
check-floorplan: $(DRE_BUILD)/3_4_place.odb
	$(if $(CHECK_PLACED),CHECK_PLACED=$(CHECK_PLACED)) $(OPENROAD) -no_init -exit $(DRE_ROOT)/scripts/check_floorplan.tcl

# The case plants one fault of each kind, and every one must be reported
FLOORPLAN_FAULTS = utilization macros keepouts pins scan chains

# Lockup latches go into the placed chains in memory. The correct ones must
# pass whole, and each faulty latch must be reported for its own fault.
LOCKUP_FAULTS = scan_lockup_1_0:capturing scan_lockup_2_0:open.while scan_lockup_3_0:reaches.no \
                scan_lockup_4_0:D.on scan_lockup_5_0:um.from scan_lockup_6_0:also.drives \
                scan_lockup_0_7:named scan_lockup_0_9:follows.scan_in scan_lockup_5_9:reaches.scan_out \
                scan_lockup_7_0:not.on.the.QN
LOCKUP_GOOD   = scan_lockup_[0-7]_1|scan_lockup_0_2

check-floorplan-bad: $(DRE_BUILD)/3_4_place.odb
	@mkdir -p $(DRE_LOGS)
	CHECK_CASE=$(DRE_ROOT)/tests/cases/floorplan_bad.tcl \
	    $(OPENROAD) -no_init -exit $(DRE_ROOT)/scripts/check_floorplan.tcl > $(DRE_LOGS)/check_floorplan_bad.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|pass) " $(DRE_LOGS)/check_floorplan_bad.log; \
	    if [ $$status -eq 0 ]; then echo "check passed a bad floorplan"; exit 1; fi
	@for fault in $(FLOORPLAN_FAULTS); do \
	    grep -q "^FAIL  $$fault " $(DRE_LOGS)/check_floorplan_bad.log || { echo "missed fault: $$fault"; exit 1; }; \
	done
	CHECK_CASE=$(DRE_ROOT)/tests/cases/floorplan_lockup.tcl \
	    $(OPENROAD) -no_init -exit $(DRE_ROOT)/scripts/check_floorplan.tcl > $(DRE_LOGS)/check_floorplan_lockup.log 2>&1 \
	    || { grep -E "^(FAIL|pass) " $(DRE_LOGS)/check_floorplan_lockup.log; echo "check failed correct lockup latches"; exit 1; }
	grep -E "^pass  (chains|latches) " $(DRE_LOGS)/check_floorplan_lockup.log
	@grep -q "^pass  chains .*, 9 latches on the way" $(DRE_LOGS)/check_floorplan_lockup.log \
	    || { echo "check did not trace the chains through the 9 correct latches"; exit 1; }
	CHECK_CASE=$(DRE_ROOT)/tests/cases/floorplan_lockup_bad.tcl \
	    $(OPENROAD) -no_init -exit $(DRE_ROOT)/scripts/check_floorplan.tcl > $(DRE_LOGS)/check_floorplan_lockup_bad.log 2>&1; \
	    status=$$?; grep -E "^FAIL " $(DRE_LOGS)/check_floorplan_lockup_bad.log; \
	    if [ $$status -eq 0 ]; then echo "check passed faulty lockup latches"; exit 1; fi
	@for fault in $(LOCKUP_FAULTS); do \
	    grep -q "^FAIL  latches *$${fault%%:*}: .*$${fault#*:}" $(DRE_LOGS)/check_floorplan_lockup_bad.log \
	        || { echo "missed lockup fault: $$fault"; exit 1; }; \
	done
	@if grep -E "^FAIL .*($(LOCKUP_GOOD)):" $(DRE_LOGS)/check_floorplan_lockup_bad.log; then \
	    echo "check reported a correct lockup latch"; exit 1; fi
	@echo "check_floorplan failed on the bad cases and passed the correct latches, as it must"

FORCE:
