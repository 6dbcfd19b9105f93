# ==============================================================================
# backend.mk    DRE build from clock tree to hand-off views
# ==============================================================================

# Included after flow.mk, whose content_stamp, paths and tools it uses

DRE_FINAL   = $(DRE_BUILD)/final
DRE_HANDOFF = $(DRE_BUILD)/handoff
KLAYOUT    ?= klayout
PYTHON_EXE ?= python3

.PHONY: cts global-route route repair final gds handoff signoff-released

# The routing stages share the two-corner setup instead of setup.tcl
BACKEND_COMMON = $(DRE_ROOT)/flow/backend_setup.tcl \
                 $(DRE_ROOT)/constraints/dre_flow.sdc \
                 $(DRE_ROOT)/constraints/dre_func.sdc

# $(1) stage script, $(2) stamp before, $(3) database written, $(4) database
# read, $(5) other scripts that the stage sources
define backend_stage
$(DRE_STAMPS)/$(1).hash: $(DRE_STAMPS)/$(2).hash FORCE
	$$(call content_stamp,$$@,$(DRE_ROOT)/flow/$(1).tcl $(BACKEND_COMMON) $(5) $(DRE_STAMPS)/$(2).hash)

$(DRE_BUILD)/$(3): $(DRE_STAMPS)/$(1).hash | $(DRE_BUILD)/$(4)
	@mkdir -p $(DRE_LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(THREADS) $(DRE_ROOT)/flow/$(1).tcl \
	    > $(DRE_LOGS)/$(1).log 2>&1 || (tail -20 $(DRE_LOGS)/$(1).log; exit 1)
endef

# ==============================================================================
# Clock tree and routing
# ==============================================================================

$(eval $(call backend_stage,cts,detail_place,4_1_cts.odb,3_4_place.odb,$(DRE_ROOT)/flow/scan_order.tcl))
$(eval $(call backend_stage,global_route,cts,5_1_grt.odb,4_1_cts.odb))
$(eval $(call backend_stage,detail_route,global_route,5_2_route.odb,5_1_grt.odb))

# The last misses are repaired on the routed database, and only the changed
# nets are routed again
ECO_ROUND = $(DRE_ROOT)/flow/eco_round.tcl $(DRE_ROOT)/flow/levels/$(DRE_LEVEL).tcl
$(eval $(call backend_stage,extract,detail_route,5_2_route.spef,5_2_route.odb))
$(eval $(call backend_stage,eco_repair,extract,5_3_eco.odb,5_2_route.spef,$(ECO_ROUND)))
$(eval $(call backend_stage,eco_repair_2,eco_repair,5_4_eco.odb,5_3_eco.odb,$(ECO_ROUND) $(DRE_ROOT)/flow/eco_repair.tcl))
$(eval $(call backend_stage,hold_branch,eco_repair_2,5_4_hold.odb,5_4_eco.odb,$(ECO_ROUND)))
$(eval $(call backend_stage,vt_recover,hold_branch,5_5_vt.odb,5_4_hold.odb))
$(eval $(call backend_stage,final,vt_recover,final/dre.odb,5_5_vt.odb))

cts: $(DRE_BUILD)/4_1_cts.odb
global-route: $(DRE_BUILD)/5_1_grt.odb
route: $(DRE_BUILD)/5_2_route.odb
repair: $(DRE_BUILD)/5_4_eco.odb
final: $(DRE_FINAL)/dre.odb

# ==============================================================================
# GDS
# ==============================================================================

# The technology file names its LEFs relative to the DEF's folder, so it is
# written beside the DEF. The fake macros have no layout of their own.
STREAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
STREAM_GDS  = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(DRE_FINAL)/dre.gds: $(DRE_FINAL)/dre.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(DRE_FINAL)/klayout.lyt \
	    --lef-files $(STREAM_LEFS) \
	    --reference-dir $(DRE_FINAL)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=dre \
	    -rd in_def=$(DRE_FINAL)/dre.def \
	    -rd in_files="$(STREAM_GDS)" \
	    -rd seal_file= \
	    -rd out_file=$(DRE_FINAL)/dre.new.gds \
	    -rd tech_file=$(DRE_FINAL)/klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(DRE_LOGS)/gds.log 2>&1 || (tail -20 $(DRE_LOGS)/gds.log; exit 1)
	mv $(DRE_FINAL)/dre.new.gds $@

gds: $(DRE_FINAL)/dre.gds

# ==============================================================================
# Hand-off views
# ==============================================================================

# Each corner's timing view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output. So is
# each standalone SDC, one for each mode and corner, because a port delay
# holds the clock arrival of one corner.
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES   = func shift
HANDOFF_SDCS    = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(DRE_HANDOFF)/dre_$(mode)_$(corner).sdc))
HANDOFF_CHECKS  = $(MAKE) -f $(DRE_ROOT)/scripts/handoff.mk DRE_ROOT=$(DRE_ROOT) CHECKS_BUILD=$(CHECKS_BUILD) \
                  HANDOFF_MACROS=$(DRE_BUILD)/macros

.PHONY: handoff-views dre-handoff

$(DRE_HANDOFF)/dre_%.sdc: $(DRE_FINAL)/dre.odb $(DRE_ROOT)/flow/handoff_sdc.tcl \
                          $(DRE_ROOT)/constraints/dre_func.sdc $(DRE_ROOT)/constraints/dre_shift.sdc
	@mkdir -p $(DRE_HANDOFF) $(DRE_LOGS)
	DRE_HANDOFF_MODE=$(firstword $(subst _, ,$*)) DRE_CORNERS=$(lastword $(subst _, ,$*)) \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) $(DRE_ROOT)/flow/handoff_sdc.tcl \
	    > $(DRE_LOGS)/handoff_sdc_$*.log 2>&1 || (tail -20 $(DRE_LOGS)/handoff_sdc_$*.log; exit 1)

# The model as written is corrected to the flat derated timing under the
# corner's functional SDC, late clock-to-output in dre_<corner>.lib and early
# in dre_<corner>_early.lib
STA ?= sta

$(DRE_HANDOFF)/dre_%.lib $(DRE_HANDOFF)/dre_%_early.lib: $(DRE_FINAL)/dre.odb $(DRE_HANDOFF)/dre_func_%.sdc \
        $(DRE_ROOT)/flow/handoff.tcl $(DRE_ROOT)/flow/handoff_flat.tcl $(DRE_ROOT)/flow/handoff_model.tcl
	@mkdir -p $(DRE_HANDOFF) $(DRE_LOGS)
	DRE_CORNERS=$* $(OPENROAD) -no_init -exit -threads $(THREADS) $(DRE_ROOT)/flow/handoff.tcl \
	    > $(DRE_LOGS)/handoff_$*.log 2>&1 || (tail -20 $(DRE_LOGS)/handoff_$*.log; exit 1)
	DRE_CORNERS=$* $(OPENROAD) -no_init -exit -threads $(THREADS) $(DRE_ROOT)/flow/handoff_flat.tcl \
	    > $(DRE_LOGS)/handoff_flat_$*.log 2>&1 || (tail -20 $(DRE_LOGS)/handoff_flat_$*.log; exit 1)
	DRE_CORNERS=$* $(STA) -no_init -no_splash -threads 1 -exit $(DRE_ROOT)/flow/handoff_model.tcl \
	    > $(DRE_LOGS)/handoff_model_$*.log 2>&1 || (tail -20 $(DRE_LOGS)/handoff_model_$*.log; exit 1)

$(DRE_HANDOFF)/dre.lef: $(DRE_HANDOFF)/dre_ss.lib

# One extraction corner (the platform's rules) serves every timing corner.
# The project SDCs are not shipped, because they read the sign-off helper
# and flow variables.
handoff-views: $(DRE_FINAL)/dre.gds $(foreach corner,$(HANDOFF_CORNERS),$(DRE_HANDOFF)/dre_$(corner).lib) $(HANDOFF_SDCS)
	cp $(DRE_FINAL)/dre.gds $(DRE_FINAL)/dre.v $(DRE_FINAL)/dre.spef $(DRE_HANDOFF)/
	rm -f $(DRE_HANDOFF)/dre_func.sdc $(DRE_HANDOFF)/dre_shift.sdc
	ls -l $(DRE_HANDOFF)

# The views are compared with the frozen database's sign-off run, which must
# exist: without it every comparison fails
dre-handoff: handoff-views
	$(HANDOFF_CHECKS) HANDOFF_VIEWS=$(DRE_HANDOFF) HANDOFF_SIGNOFF=$(SIGNOFF_OUT) \
	    HANDOFF_OUT=$(CHECKS_BUILD)/handoff/dre handoff-checks

handoff: dre-handoff

# ==============================================================================
# Sign-off
# ==============================================================================

# The whole sign-off run, then the project's own checks on the final views,
# then the hand-off views and their comparison with that run. The white level
# ECO and the metal-only change follow in the same order. Every step runs,
# and the target fails if any of them failed. The Makefile's signoff target
# runs this chain beside the derivative's.
SIGNOFF_OUT     = $(DRE_ROOT)/build/signoff/full
ECO_SIGNOFF_OUT = $(DRE_ROOT)/build/signoff/eco
METAL_SIGNOFF_OUT = $(DRE_ROOT)/build/signoff/metal
CHECKS          = $(MAKE) -f $(DRE_ROOT)/scripts/checks.mk DRE_ROOT=$(DRE_ROOT) DRE_BUILD=$(DRE_BUILD)

signoff-released: gds
	@status=0; \
	signoff run $(DRE_ROOT)/signoff/dre.toml --out $(SIGNOFF_OUT) -j $(THREADS) || status=1; \
	$(CHECKS) xcheck XCHECK_NETLIST=$(DRE_FINAL)/dre.v || status=1; \
	$(CHECKS) scan-shift SCAN_NETLIST=$(DRE_FINAL)/dre.v || status=1; \
	$(CHECKS) vt-share VT_SHARE_INPUT=$(DRE_FINAL)/dre.odb || status=1; \
	$(CHECKS) port-clock PORT_CLOCK_DB=$(DRE_FINAL)/dre.odb PORT_CLOCK_SPEF=$(DRE_FINAL)/dre.spef || status=1; \
	$(MAKE) -C $(DRE_ROOT) check-floorplan CHECK_PLACED=$(DRE_FINAL)/dre.odb || status=1; \
	$(MAKE) -C $(DRE_ROOT) dre-handoff || status=1; \
	$(MAKE) -C $(DRE_ROOT) eco || status=1; \
	$(MAKE) -C $(DRE_ROOT) eco-src || status=1; \
	signoff run $(DRE_ROOT)/signoff/dre_eco.toml --out $(ECO_SIGNOFF_OUT) -j $(THREADS) || status=1; \
	$(CHECKS) xcheck XCHECK_NETLIST=$(ECO_DIR)/final/dre.v || status=1; \
	$(CHECKS) scan-shift SCAN_NETLIST=$(ECO_DIR)/final/dre.v || status=1; \
	$(CHECKS) vt-share VT_SHARE_INPUT=$(ECO_DIR)/final/dre.odb || status=1; \
	$(CHECKS) port-clock PORT_CLOCK_DB=$(ECO_DIR)/final/dre.odb PORT_CLOCK_SPEF=$(ECO_DIR)/final/dre.spef || status=1; \
	$(MAKE) -C $(DRE_ROOT) check-floorplan CHECK_PLACED=$(ECO_DIR)/final/dre.odb || status=1; \
	$(MAKE) -C $(DRE_ROOT) eco-handoff || status=1; \
	$(MAKE) -C $(DRE_ROOT) metal || status=1; \
	$(MAKE) -C $(DRE_ROOT) metal-src || status=1; \
	signoff run $(DRE_ROOT)/signoff/dre_metal.toml --out $(METAL_SIGNOFF_OUT) -j $(THREADS) || status=1; \
	$(CHECKS) xcheck XCHECK_NETLIST=$(METAL_DIR)/final/dre.v || status=1; \
	$(CHECKS) scan-shift SCAN_NETLIST=$(METAL_DIR)/final/dre.v || status=1; \
	$(CHECKS) vt-share VT_SHARE_INPUT=$(METAL_DIR)/final/dre.odb || status=1; \
	$(CHECKS) port-clock PORT_CLOCK_DB=$(METAL_DIR)/final/dre.odb PORT_CLOCK_SPEF=$(METAL_DIR)/final/dre.spef || status=1; \
	$(MAKE) -C $(DRE_ROOT) check-floorplan CHECK_PLACED=$(METAL_DIR)/final/dre.odb || status=1; \
	$(MAKE) -C $(DRE_ROOT) metal-handoff || status=1; \
	exit $$status
