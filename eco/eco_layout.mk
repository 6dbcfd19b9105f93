# ==============================================================================
# eco_layout.mk    White level ECO: synthesis, routed database and GDS
# ==============================================================================

# Run on its own (make -f eco/eco_layout.mk). The frozen flow's stamps, ORFS
# call and macro views are reused with the build folder set to build/eco.
ECO_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DRE_BUILD := $(ECO_ROOT)/build/eco

include $(ECO_ROOT)/flow/flow.mk

.DEFAULT_GOAL := eco-layout
.PHONY: eco-rtl eco-synth eco-layout eco-gds eco-equiv

ECO_RTL    = $(ECO_ROOT)/build/eco_layout/src
ECO_START ?= $(ECO_ROOT)/build/dre/final
ECO_FINAL  = $(DRE_BUILD)/final

ECO_RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_RTL)/design.json 2>/dev/null)

# ==============================================================================
# Patched RTL
# ==============================================================================

$(DRE_STAMPS)/eco_rtl.hash: FORCE
	$(call content_stamp,$@,$(ECO_ROOT)/eco/rtl.patch $(ECO_ROOT)/design.json $(addprefix $(ECO_ROOT)/,$(RTL_FILES)))

$(ECO_RTL)/design.json: $(DRE_STAMPS)/eco_rtl.hash
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cd $(ECO_ROOT) && git ls-files -- rtl design.json | tar -cf - -T - | tar -xf - -C $(ECO_RTL)
	patch -d $(ECO_RTL) -p1 --batch --no-backup-if-mismatch < $(ECO_ROOT)/eco/rtl.patch

eco-rtl: $(ECO_RTL)/design.json

# ==============================================================================
# Synthesis
# ==============================================================================

# The frozen settings of config.mk, with only the sources taken from the
# patched copy
$(DRE_STAMPS)/eco_synth.hash: $(ECO_RTL)/design.json $(DRE_STAMPS)/macro_views.hash FORCE
	$(call content_stamp,$@,$(ECO_RTL)/design.json $(addprefix $(ECO_RTL)/,$(ECO_RTL_FILES)) \
	    $(ECO_ROOT)/flow/config.mk $(ECO_ROOT)/constraints/dre_flow.sdc $(ECO_ROOT)/constraints/dre_func.sdc \
	    $(DRE_STAMPS)/macro_views.hash)

$(DRE_BUILD)/dre/1_synth.v: $(DRE_STAMPS)/eco_synth.hash | $(DRE_BUILD)/macros/fakeregfile_128x64.lib
	@mkdir -p $(DRE_LOGS) $(DRE_BUILD)/dre
	@test -n "$(ECO_RTL_FILES)" || (echo "no RTL files in $(ECO_RTL)/design.json"; exit 1)
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) VERILOG_FILES='$(addprefix $(ECO_RTL)/,$(ECO_RTL_FILES))' synth > $(DRE_LOGS)/1_synth.log 2>&1 \
	    || (tail -20 $(DRE_LOGS)/1_synth.log; exit 1)
	cp $(ORFS_REPORTS)/synth_stat.txt $(DRE_BUILD)/dre/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

eco-synth: $(DRE_BUILD)/dre/1_synth.v

# ==============================================================================
# Routed database
# ==============================================================================

# The start database is copied in, so that the frozen run stays untouched
$(DRE_STAMPS)/eco_start.hash: FORCE
	$(call content_stamp,$@,$(ECO_START)/dre.odb $(ECO_START)/dre.spef)

$(DRE_STAMPS)/eco_layout.hash: $(DRE_STAMPS)/eco_start.hash $(DRE_STAMPS)/eco_synth.hash FORCE
	$(call content_stamp,$@,$(ECO_ROOT)/flow/eco_white_level.tcl $(ECO_ROOT)/flow/eco_round.tcl \
	    $(ECO_ROOT)/flow/backend_setup.tcl $(ECO_ROOT)/constraints/dre_flow.sdc $(ECO_ROOT)/constraints/dre_func.sdc \
	    $(DRE_STAMPS)/eco_start.hash $(DRE_STAMPS)/eco_synth.hash)

$(DRE_BUILD)/6_0_edit.odb: $(DRE_STAMPS)/eco_layout.hash | $(DRE_BUILD)/dre/1_synth.v
	@mkdir -p $(DRE_LOGS) $(DRE_BUILD)/start
	cp $(ECO_START)/dre.odb $(ECO_START)/dre.spef $(DRE_BUILD)/start/
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(THREADS) $(ECO_ROOT)/flow/eco_white_level.tcl \
	    > $(DRE_LOGS)/eco_white_level.log 2>&1 || (tail -20 $(DRE_LOGS)/eco_white_level.log; exit 1)

# The route of the touched nets (eco_route.tcl says how), fill and extraction
$(DRE_STAMPS)/eco_route.hash: $(DRE_STAMPS)/eco_layout.hash FORCE
	$(call content_stamp,$@,$(ECO_ROOT)/flow/eco_route.tcl $(ECO_ROOT)/flow/held_route.tcl $(ECO_ROOT)/flow/eco_round.tcl \
	    $(ECO_ROOT)/flow/backend_setup.tcl $(DRE_STAMPS)/eco_layout.hash)

$(DRE_BUILD)/6_1_route.odb: $(DRE_STAMPS)/eco_route.hash | $(DRE_BUILD)/6_0_edit.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(THREADS) $(ECO_ROOT)/flow/eco_route.tcl \
	    > $(DRE_LOGS)/eco_route.log 2>&1 || (tail -20 $(DRE_LOGS)/eco_route.log; exit 1)

# One repair round of the frozen flow on the extracted wires of the route,
# for the hold that the full route moves
$(DRE_STAMPS)/eco_repair.hash: $(DRE_STAMPS)/eco_route.hash FORCE
	$(call content_stamp,$@,$(ECO_ROOT)/flow/eco_repair.tcl $(ECO_ROOT)/flow/eco_round.tcl \
	    $(ECO_ROOT)/flow/backend_setup.tcl $(DRE_STAMPS)/eco_route.hash)

$(DRE_BUILD)/6_2_repair.odb: $(DRE_STAMPS)/eco_repair.hash | $(DRE_BUILD)/6_1_route.odb
	DRE_ECO_INPUT=6_1_route.odb DRE_ECO_OUTPUT=6_2_repair.odb DRE_ECO_SPEF=$(DRE_BUILD)/eco.spef \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(THREADS) $(ECO_ROOT)/flow/eco_repair.tcl \
	    > $(DRE_LOGS)/eco_repair.log 2>&1 || (tail -20 $(DRE_LOGS)/eco_repair.log; exit 1)

$(DRE_STAMPS)/eco_final.hash: $(DRE_STAMPS)/eco_repair.hash FORCE
	$(call content_stamp,$@,$(ECO_ROOT)/flow/eco_final.tcl $(DRE_STAMPS)/eco_repair.hash)

$(ECO_FINAL)/dre.odb: $(DRE_STAMPS)/eco_final.hash | $(DRE_BUILD)/6_2_repair.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(THREADS) $(ECO_ROOT)/flow/eco_final.tcl \
	    > $(DRE_LOGS)/eco_final.log 2>&1 || (tail -20 $(DRE_LOGS)/eco_final.log; exit 1)

eco-layout: $(ECO_FINAL)/dre.odb

# ==============================================================================
# GDS
# ==============================================================================

# The recipe of the frozen GDS, on the ECO's DEF
ECO_STREAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
ECO_STREAM_GDS  = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(ECO_FINAL)/dre.gds: $(ECO_FINAL)/dre.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(ECO_FINAL)/klayout.lyt \
	    --lef-files $(ECO_STREAM_LEFS) \
	    --reference-dir $(ECO_FINAL)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dre \
	    -rd in_def=$(ECO_FINAL)/dre.def \
	    -rd in_files="$(ECO_STREAM_GDS)" \
	    -rd seal_file= \
	    -rd out_file=$(ECO_FINAL)/dre.new.gds \
	    -rd tech_file=$(ECO_FINAL)/klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(DRE_LOGS)/gds.log 2>&1 || (tail -20 $(DRE_LOGS)/gds.log; exit 1)
	mv $(ECO_FINAL)/dre.new.gds $@

eco-gds: $(ECO_FINAL)/dre.gds

# ==============================================================================
# Equivalence with the patched synthesis
# ==============================================================================

eco-equiv: $(ECO_FINAL)/dre.odb
	cd $(ECO_ROOT) && signoff run signoff/dre_eco.toml --only equiv --out $(DRE_BUILD)/signoff_equiv -j $(THREADS)
