# ==============================================================================
# metal_layout.mk    Start of frame change: spare hook-up, route, GDS
# ==============================================================================

# Run on its own (make -f eco/metal_layout.mk). The frozen flow's stamps, ORFS
# call and macro views are reused with the build folder set to build/metal.
METAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DRE_BUILD  := $(METAL_ROOT)/build/metal

include $(METAL_ROOT)/flow/flow.mk

.DEFAULT_GOAL := metal-layout
.PHONY: metal-rtl metal-synth metal-layout metal-gds

METAL_RTL    = $(METAL_ROOT)/build/metal_layout/src
METAL_START ?= $(METAL_ROOT)/build/eco/final
METAL_FINAL  = $(DRE_BUILD)/final

METAL_RTL_PATCHES = $(METAL_ROOT)/eco/rtl.patch $(METAL_ROOT)/eco/metal/rtl.patch
METAL_RTL_FILES   = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_RTL)/design.json 2>/dev/null)

# ==============================================================================
# Patched RTL
# ==============================================================================

$(DRE_STAMPS)/metal_rtl.hash: FORCE
	$(call content_stamp,$@,$(METAL_RTL_PATCHES) $(METAL_ROOT)/design.json $(addprefix $(METAL_ROOT)/,$(RTL_FILES)))

$(METAL_RTL)/design.json: $(DRE_STAMPS)/metal_rtl.hash
	rm -rf $(METAL_RTL)
	mkdir -p $(METAL_RTL)
	cd $(METAL_ROOT) && git ls-files -- rtl design.json | tar -cf - -T - | tar -xf - -C $(METAL_RTL)
	for file in $(METAL_RTL_PATCHES); do \
	  patch -d $(METAL_RTL) -p1 --batch --no-backup-if-mismatch < $$file || exit 1; \
	done

metal-rtl: $(METAL_RTL)/design.json

# ==============================================================================
# Synthesis for the equivalence check
# ==============================================================================

# The frozen settings of config.mk, with only the sources taken from the
# patched copy. The layout does not use this netlist.
$(DRE_STAMPS)/metal_synth.hash: $(METAL_RTL)/design.json $(DRE_STAMPS)/macro_views.hash FORCE
	$(call content_stamp,$@,$(METAL_RTL)/design.json $(addprefix $(METAL_RTL)/,$(METAL_RTL_FILES)) \
	    $(METAL_ROOT)/flow/config.mk $(METAL_ROOT)/constraints/dre_flow.sdc $(METAL_ROOT)/constraints/dre_func.sdc \
	    $(DRE_STAMPS)/macro_views.hash)

$(DRE_BUILD)/dre/1_synth.v: $(DRE_STAMPS)/metal_synth.hash | $(DRE_BUILD)/macros/fakeregfile_128x64.lib
	@mkdir -p $(DRE_LOGS) $(DRE_BUILD)/dre
	@test -n "$(METAL_RTL_FILES)" || (echo "no RTL files in $(METAL_RTL)/design.json"; exit 1)
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) VERILOG_FILES='$(addprefix $(METAL_RTL)/,$(METAL_RTL_FILES))' synth > $(DRE_LOGS)/1_synth.log 2>&1 \
	    || (tail -20 $(DRE_LOGS)/1_synth.log; exit 1)
	cp $(ORFS_REPORTS)/synth_stat.txt $(DRE_BUILD)/dre/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

metal-synth: $(DRE_BUILD)/dre/1_synth.v

# ==============================================================================
# Spare hook-up and route
# ==============================================================================

METAL_COMMON = $(METAL_ROOT)/flow/backend_setup.tcl $(METAL_ROOT)/flow/eco_round.tcl \
               $(METAL_ROOT)/constraints/dre_flow.sdc $(METAL_ROOT)/constraints/dre_func.sdc

# The start database is copied in, so that the white level build stays
# untouched
$(DRE_STAMPS)/metal_start.hash: FORCE
	$(call content_stamp,$@,$(METAL_START)/dre.odb $(METAL_START)/dre.spef)

$(DRE_STAMPS)/metal_edit.hash: $(DRE_STAMPS)/metal_start.hash FORCE
	$(call content_stamp,$@,$(METAL_ROOT)/flow/metal_edit.tcl $(METAL_COMMON) $(DRE_STAMPS)/metal_start.hash)

$(DRE_BUILD)/7_0_edit.odb: $(DRE_STAMPS)/metal_edit.hash | $(DRE_BUILD)/macros/fakeregfile_128x64.lib
	@mkdir -p $(DRE_LOGS) $(DRE_BUILD)/start
	cp $(METAL_START)/dre.odb $(METAL_START)/dre.spef $(DRE_BUILD)/start/
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(THREADS) $(METAL_ROOT)/flow/metal_edit.tcl \
	    > $(DRE_LOGS)/metal_edit.log 2>&1 || (tail -20 $(DRE_LOGS)/metal_edit.log; exit 1)

$(DRE_STAMPS)/metal_route.hash: $(DRE_STAMPS)/metal_edit.hash FORCE
	$(call content_stamp,$@,$(METAL_ROOT)/flow/metal_route.tcl $(METAL_COMMON) $(DRE_STAMPS)/metal_edit.hash)

# One session an attempt, until one routes clean (metal_route.tcl says why)
$(DRE_BUILD)/7_1_route.odb: $(DRE_STAMPS)/metal_route.hash | $(DRE_BUILD)/7_0_edit.odb
	rm -f $@ $(DRE_BUILD)/7_1_attempt*.odb $(DRE_BUILD)/reports/metal_blockages.txt $(DRE_BUILD)/reports/metal_released.txt
	for attempt in 1 2 3 4 5; do \
	    DRE_METAL_ATTEMPT=$$attempt QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(THREADS) \
	        $(METAL_ROOT)/flow/metal_route.tcl > $(DRE_LOGS)/metal_route_$$attempt.log 2>&1 \
	        || { tail -20 $(DRE_LOGS)/metal_route_$$attempt.log; exit 1; }; \
	    test -f $@ && break; \
	done; \
	test -f $@

$(DRE_STAMPS)/metal_final.hash: $(DRE_STAMPS)/metal_route.hash FORCE
	$(call content_stamp,$@,$(METAL_ROOT)/flow/metal_final.tcl $(DRE_STAMPS)/metal_route.hash)

$(METAL_FINAL)/dre.odb: $(DRE_STAMPS)/metal_final.hash | $(DRE_BUILD)/7_1_route.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(THREADS) $(METAL_ROOT)/flow/metal_final.tcl \
	    > $(DRE_LOGS)/metal_final.log 2>&1 || (tail -20 $(DRE_LOGS)/metal_final.log; exit 1)

# The highlight of the touched nets needs the GUI
$(DRE_BUILD)/touched.png: $(METAL_FINAL)/dre.odb $(METAL_ROOT)/flow/metal_picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit $(METAL_ROOT)/flow/metal_picture.tcl \
	    > $(DRE_LOGS)/metal_picture.log 2>&1 || (tail -20 $(DRE_LOGS)/metal_picture.log; exit 1)
	@test -s $(DRE_BUILD)/route.png && test -s $@ || (tail -20 $(DRE_LOGS)/metal_picture.log; exit 1)

metal-layout: $(METAL_FINAL)/dre.odb $(DRE_BUILD)/touched.png

# ==============================================================================
# GDS and changed layers
# ==============================================================================

# The recipe of the frozen GDS, on this DEF
METAL_STREAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
METAL_STREAM_GDS  = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(METAL_FINAL)/dre.gds: $(METAL_FINAL)/dre.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(METAL_FINAL)/klayout.lyt \
	    --lef-files $(METAL_STREAM_LEFS) \
	    --reference-dir $(METAL_FINAL)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dre \
	    -rd in_def=$(METAL_FINAL)/dre.def \
	    -rd in_files="$(METAL_STREAM_GDS)" \
	    -rd seal_file= \
	    -rd out_file=$(METAL_FINAL)/dre.new.gds \
	    -rd tech_file=$(METAL_FINAL)/klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(DRE_LOGS)/gds.log 2>&1 || (tail -20 $(DRE_LOGS)/gds.log; exit 1)
	mv $(METAL_FINAL)/dre.new.gds $@

# The layers whose shapes differ from the white level GDS are the masks that
# a respin of this change makes again
$(DRE_BUILD)/reports/metal_layers.txt: $(METAL_FINAL)/dre.gds $(METAL_ROOT)/flow/metal_layers.py
	@mkdir -p $(DRE_BUILD)/reports
	python3 $(METAL_ROOT)/flow/metal_layers.py $(METAL_START)/dre.gds $(METAL_FINAL)/dre.gds \
	    $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $@.new || (cat $@.new; rm -f $@.new; exit 1)
	mv $@.new $@
	cat $@

metal-gds: $(DRE_BUILD)/reports/metal_layers.txt $(DRE_BUILD)/touched.png
