# Revision D in the compact outline. Revision D's patched sources and constraints are
# laid out anew in a die of 3.0 mm2 at most with the settings of flow/config_compact.mk, under
# build/compact. Each target runs 1.1's rule of the same name with the compact outline's overrides,
# as the respin's and the speed grade's do.
COMPACT = build/compact
COMPACT_CONFIG = signoff/mollymawk_compact.toml
COMPACT_FINAL = $(COMPACT)/final

COMPACT_OVERRIDES = BUILD=$(COMPACT) FLOW_CONFIG=flow/config_compact.mk \
  RTL_FILES="$(call revd_list,files)" RTL_INCLUDES="$(call revd_list,inc)" \
  FUNC_SDC=$(REVD_SRC)/constraints/mollymawk_func.sdc SHIFT_SDC=$(abspath $(REVD_SRC)/constraints/mollymawk_shift.sdc) \
  REPAIR_TIMING_ARGS="$(RESPIN_REPAIR_TIMING_ARGS)" CHECKS=$(COMPACT)/checks SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
  EARLY_OUT=build/signoff/compact_early HOLD_AREA_BASE_LOG=
compact_make = $(MAKE) --no-print-directory $(1) $(COMPACT_OVERRIDES)

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-grt compact-layout compact-equivalence \
  compact-floorplan-check compact-early compact-placed-checks compact-checks compact-handoff signoff-compact \
  compact-picture compact-long-run-routed compact-routing
compact-synth compact-floorplan compact-place compact-cts compact-grt compact-layout: $(REVD_SRC)/design.json
compact-synth:
	$(call compact_make,synth)
compact-floorplan:
	$(call compact_make,floorplan)
compact-place:
	$(call compact_make,place)
compact-cts:
	$(call compact_make,cts)
compact-grt:
	$(call compact_make,grt)
compact-layout:
	$(call compact_make,final)

compact-equivalence: compact-place
	$(call compact_make,equivalence)

compact-floorplan-check: compact-place
	$(call compact_make,check_floorplan)

compact-early: compact-place
	$(call compact_make,early)

# Floorplan and scan targets, equivalence of the placed netlist and the early sign-off, each to its
# end whatever the others give
compact-placed-checks: compact-place
	$(MAKE) --no-print-directory -k compact-floorplan-check compact-equivalence compact-early

# Global-routing usage by layer over the band
compact-routing: compact-grt
	$(call compact_make,routing-usage)

# The project's own checks and the hand-off views of the compact outline's routed database
compact-checks: compact-layout
	$(call compact_make,layout_checks)

compact-handoff: compact-layout
	$(call compact_make,handoff)

# The long run on the routed netlist, at the nominal clocks
compact-long-run-routed: compact-layout
	$(call compact_make,long-run-netlist BENCH_FILES="$(revd_bench_files)" LONG_RUN_LOG=$(COMPACT)/checks/long_run_routed.log)

# Feed points of the sign-off's drop analysis, from the compact outline's routed grid
signoff/power_sources_compact.toml: $(COMPACT_FINAL)/$(BLOCK).odb scripts/power_sources.tcl
	LAYOUT_DB=$< SOURCES=$@ $(call pnr_script,scripts/power_sources.tcl)
ifneq ($(BUILD),$(COMPACT))
$(COMPACT_FINAL)/$(BLOCK).odb: | compact-layout ;
endif

# The boundary is new, so the configuration has no frozen table.
signoff-compact: compact-layout $(REVD_SRC)/design.json signoff/power_sources_compact.toml
	signoff run $(COMPACT_CONFIG) --out build/signoff/mollymawk_compact -j $(THREADS); verdict=$$?; \
	  $(MAKE) --no-print-directory compact-checks; checks=$$?; \
	  $(MAKE) --no-print-directory compact-placed-checks; placed=$$?; \
	  $(MAKE) --no-print-directory compact-long-run-routed; long=$$?; \
	  test $$verdict -eq 0 -a $$checks -eq 0 -a $$placed -eq 0 -a $$long -eq 0

# Sign-off checks of revision D's sources alone, under the compact configuration
.PHONY: compact-bench
compact-bench: $(REVD_SRC)/design.json
	signoff run $(COMPACT_CONFIG) --only $(SIGNOFF_CHECKS) --out build/signoff/compact_bench -j $(THREADS)

# Picture of the compact outline's routed layout
runs/mollymawk_compact.png: $(COMPACT_FINAL)/$(BLOCK).gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(COMPACT_FINAL)/$(BLOCK).def PICTURE=$@ openroad -no_init -exit flow/picture.tcl \
	  > $(COMPACT)/picture_final.log 2>&1 || { tail -20 $(COMPACT)/picture_final.log; exit 1; }
compact-picture: runs/mollymawk_compact.png

# The timing ECO beside sign-off on the same database, the basis of the compact outline's ECO hold
# margin. SPREAD_SIGNOFF names another sign-off folder of the same database, such as one of --only slack.
COMPACT_SPREAD_SIGNOFF ?= build/signoff/mollymawk_compact
.PHONY: compact-eco-spread
compact-eco-spread:
	$(call compact_make,eco-spread SPREAD_SIGNOFF=$(COMPACT_SPREAD_SIGNOFF) SPREAD_OUT=$(COMPACT)/checks/eco_spread.log)
