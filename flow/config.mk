# ==============================================================================
# config.mk    ORFS synthesis settings for the DRE
# ==============================================================================

export DESIGN_NAME     = dre
export DESIGN_NICKNAME = dre
export PLATFORM        = asap7

export DRE_ROOT       := $(abspath $(dir $(DESIGN_CONFIG))..)
export MACRO_VIEW_DIR ?= $(DRE_ROOT)/build/dre/macros

# ==============================================================================
# Sources and constraints
# ==============================================================================

DESIGN_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DRE_ROOT)/design.json)
ifeq ($(strip $(DESIGN_FILES)),)
$(error no RTL files read from design.json)
endif

export VERILOG_FILES      ?= $(addprefix $(DRE_ROOT)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(DRE_ROOT)/constraints/dre_flow.sdc

# ABC sees only the gates between flops. Its target is the 943 ps period
# less clock to output (up to 75 ps), setup (up to 50 ps), 28 ps of
# uncertainty and the 5% late derate, which it can't see. At the full
# period it chose ripple-carry adders for the requantization stages.
export ABC_CLOCK_PERIOD_IN_PS = 760

# ==============================================================================
# Libraries
# ==============================================================================

# Synthesis maps at the slow corner, LVT first so that flops and clock
# buffers are LVT. SLVT is allowed where ABC needs it.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(MACRO_VIEW_DIR)/fakeregfile_128x64.lib \
                         $(MACRO_VIEW_DIR)/fakeram_256x64.lib

export GDS_ALLOW_EMPTY = fake.*

# ==============================================================================
# Mapping
# ==============================================================================

# The stock adder map (FAx1, HAxp5) and ABC inside synth give slow multiply
# and accumulate trees at this clock. ABC runs once, with the speed script.
# Without adder trees multi-operand sums map to ripple chains. Booth
# encoding is left out: it made each 8 x 10 multiplier 38% larger and 28 ps
# slower, and the requantization products are carry-save rows in the RTL.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc -arith_tree
export ABC_AREA       = 0

# Every module is kept, so that cells can be counted per unit
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
