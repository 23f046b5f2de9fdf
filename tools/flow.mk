# Tools of the block flow: synthesis, place and route, equivalence

THREADS ?= 8
# Synthesis and layout steps run at a fixed thread count, since their results follow it.
# THREADS sets the checks and sign-off alone.
LAYOUT_THREADS = 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS = $(foreach macro,RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Synthesis: $(call synthesize,OUT_DIR,SDC,RTL_FILES)
SYNTH_CORE_MARGIN ?= 1.0
SYNTH_EFFORT ?= medium
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(LAYOUT_THREADS) SYNTH_CORE_MARGIN=$(SYNTH_CORE_MARGIN) SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/synth.tcl $(1) $(2) $(3)

# Place and route through OpenROAD-flow-scripts
PNR_EXE = /usr/local/bin/laypnr
pnr_script = $(PNR_EXE) -no_init -threads $(THREADS) -exit $(1)
pnr_layout_script = $(PNR_EXE) -no_init -threads $(LAYOUT_THREADS) -exit $(1)

# Equivalence: reference of the RTL without the scan outputs, and the check, which refuses paths
# through a link, in the real folder with its inputs one folder below
reference = gatesyn ref --top $(1) --lib $(STDCELL_SLOW_LIB) $(foreach lib,$(SRAM_SLOW_LIBS),--lib $(lib)) \
  $(foreach dir,$(RTL_INCLUDES),-I $(dir)) --remove-port scan_out --ignore-assertions --findings $(2).found -o $(2) $(3)
comma = ,
space = $(subst x, ,x)
eqcheck_libs = $(subst $(space),$(comma) ,$(foreach lib,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),'$(lib)'))
equivalence = sed -e 's|@TOP@|$(2)|' -e "s|@LIBS@|$(eqcheck_libs)|" -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $(1)/job.yaml \
  && cd "$$(realpath $(1))" && eqcheck --config job.yaml

# Settings of laypnr's own that the layout hooks source
export LAYOUT_TOOL_SETTINGS = $(abspath tools/layout_settings.tcl)

# Checks of laypnr's own that the ECO sources
export LAYOUT_TOOL_CHECKS = $(abspath tools/layout_checks.tcl)

# Hold repair of laypnr's own for the respin: ends that already meet the margin get no padding
RESPIN_REPAIR_TIMING_ARGS = -hold_missed_only
