# Timing ECO beside sign-off

# The worst 20 setup and hold endpoints of each mode and corner as the timing ECO times them, beside
# sign-off's slack for the same endpoints, the basis of ECO_HOLD_MARGIN (a query, not a check).
# SPREAD_SIGNOFF names the folder that sign-off wrote (its --out) for the same database and constraints.
SPREAD_DB ?= $(FINAL)/$(BLOCK).odb
SPREAD_SIGNOFF ?=
SPREAD_SDC_FUNC ?= $(FUNC_SDC)
SPREAD_SDC_SHIFT ?= $(SHIFT_SDC)
SPREAD_OUT ?= $(CHECKS)/eco_spread.log
SPREAD_WORK = $(basename $(SPREAD_OUT))_work

.PHONY: eco-spread
eco-spread:
	@test -d "$(SPREAD_SIGNOFF)" || { echo "eco-spread: SPREAD_SIGNOFF ($(SPREAD_SIGNOFF)) is no sign-off folder"; exit 1; }
	rm -rf $(SPREAD_WORK) && mkdir -p $(SPREAD_WORK)
	cuts="$$($(ORFS) print-ECO_CUT_RESISTANCE | sed -n 's/^ECO_CUT_RESISTANCE: //p')"; \
	  ECO_CUT_RESISTANCE="$$cuts" TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef LAYOUT_DB=$(SPREAD_DB) SPREAD_WORK=$(SPREAD_WORK) SPREAD_TSV=$(SPREAD_WORK)/eco.tsv \
	  RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FUNC_SDC=$(SPREAD_SDC_FUNC) SHIFT_SDC=$(SPREAD_SDC_SHIFT) \
	  CORNERS="slow typ fast" SLOW_LIB_FILES="$(call eco_libs,slow_1p08V_125C)" \
	  TYP_LIB_FILES="$(call eco_libs,typ_1p20V_25C)" FAST_LIB_FILES="$(call eco_libs,fast_1p32V_m40C)" \
	  $(call pnr_script,scripts/eco_spread.tcl) > $(SPREAD_OUT) 2>&1 || { tail -20 $(SPREAD_OUT); exit 1; }
	$(PYTHON_EXE) scripts/eco_spread.py $(SPREAD_WORK)/eco.tsv $(SPREAD_SIGNOFF) >> $(SPREAD_OUT) 2>&1 \
	  || { tail -20 $(SPREAD_OUT); exit 1; }
	sed -n '/^Largest difference/,$$p' $(SPREAD_OUT)
