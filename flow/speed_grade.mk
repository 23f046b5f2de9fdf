# The 120 MHz speed grade of revision D. Revision D's patched sources, with the speed grade's
# constraints (eco/speed_grade.patch), are laid out anew in revision D's boundary with the
# settings of flow/config_120.mk, under build/grade. Each target runs 1.1's rule of the same name
# with the speed grade's overrides, as the respin's do.
GRADE = build/grade
GRADE_SRC = $(GRADE)/src
GRADE_PATCH = eco/speed_grade.patch
GRADE_CORE_NS = 8.333
GRADE_CONFIG = signoff/mollymawk_120.toml
GRADE_FINAL = $(GRADE)/final

# Sources: revision D's patched copy, patched again, with a design description whose clocks are
# the speed grade's
$(GRADE_SRC)/design.json: $(REVD_SRC)/design.json $(GRADE_PATCH) scripts/speed_grade_design.py
	rm -rf $(GRADE_SRC) $(GRADE_SRC).new && mkdir -p $(GRADE_SRC).new
	cp -r $(REVD_SRC)/rtl $(REVD_SRC)/tb $(REVD_SRC)/doc $(REVD_SRC)/constraints $(GRADE_SRC).new/
	patch -p1 -s --no-backup-if-mismatch -d $(GRADE_SRC).new < $(GRADE_PATCH)
	python3 scripts/speed_grade_design.py $(REVD_SRC)/design.json $(GRADE_SRC).new/design.json $(REVD_SRC) $(GRADE_SRC) $(GRADE_CORE_NS)
	python3 -c "import json, os; d = json.load(open('$(GRADE_SRC).new/design.json')); \
	  paths = d['files'] + d['bench']['files'] + d['bench']['inc'] + [d['spec'], d['model']]; \
	  bad = [p for p in paths if not p.startswith('$(GRADE_SRC)/') or not os.path.exists(p.replace('$(GRADE_SRC)/', '$(GRADE_SRC).new/', 1))]; \
	  assert not bad, 'not in the patched copy: %s' % bad"
	mv $(GRADE_SRC).new $(GRADE_SRC)

grade_list = $(if $(wildcard $(GRADE_SRC)/design.json),$(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_SRC)/design.json'))['$(1)'] or []))"))

GRADE_OVERRIDES = BUILD=$(GRADE) FLOW_CONFIG=flow/config_120.mk \
  RTL_FILES="$(call grade_list,files)" RTL_INCLUDES="$(call grade_list,inc)" \
  FUNC_SDC=$(GRADE_SRC)/constraints/mollymawk_func.sdc SHIFT_SDC=$(abspath $(GRADE_SRC)/constraints/mollymawk_shift.sdc) \
  REPAIR_TIMING_ARGS="$(RESPIN_REPAIR_TIMING_ARGS)" CHECKS=$(GRADE)/checks SIGNOFF_CONFIG=$(GRADE_CONFIG) \
  EARLY_OUT=build/signoff/grade_early HOLD_AREA_BASE_LOG=
grade_make = $(MAKE) --no-print-directory $(1) $(GRADE_OVERRIDES)

.PHONY: grade-sources grade-synth grade-place grade-cts grade-grt grade-layout grade-equivalence grade-floorplan-check \
  grade-early grade-checks grade-handoff signoff-grade grade-picture
grade-sources: $(GRADE_SRC)/design.json
grade-synth grade-place grade-cts grade-grt grade-layout: $(GRADE_SRC)/design.json
grade-synth:
	$(call grade_make,synth)
grade-place:
	$(call grade_make,place)
grade-cts:
	$(call grade_make,cts)
grade-grt:
	$(call grade_make,grt)
grade-layout:
	$(call grade_make,final)

grade-equivalence: grade-place
	$(call grade_make,equivalence)

grade-floorplan-check: grade-place
	$(call grade_make,check_floorplan)

grade-early: grade-place
	$(call grade_make,early)

# The project's own checks and the hand-off views of the speed grade's routed database
grade-checks: grade-layout
	$(call grade_make,layout_checks)

grade-handoff: grade-layout
	$(call grade_make,handoff)

# Floorplan and scan targets, equivalence of the placed netlist and the early sign-off. They ran in
# CI up to release 1.7, and run here since.
.PHONY: grade-placed-checks
grade-placed-checks: grade-place
	$(MAKE) --no-print-directory -k grade-floorplan-check grade-equivalence grade-early

# The frozen table starts from revision D's DEF.
signoff-grade: grade-layout $(GRADE_SRC)/design.json signoff/power_sources.toml $(REVD_FINAL)/$(BLOCK).def
	signoff run $(GRADE_CONFIG) --out build/signoff/mollymawk_120 -j $(THREADS); verdict=$$?; \
	  $(MAKE) --no-print-directory grade-checks; checks=$$?; \
	  $(MAKE) --no-print-directory grade-clocks; clocks=$$?; \
	  $(MAKE) --no-print-directory grade-placed-checks; placed=$$?; \
	  test $$verdict -eq 0 -a $$checks -eq 0 -a $$clocks -eq 0 -a $$placed -eq 0

# Sign-off checks of the speed grade's sources alone: lock, design, bench, mutants and coverage
.PHONY: grade-bench
grade-bench: $(GRADE_SRC)/design.json
	signoff run $(GRADE_CONFIG) --only $(SIGNOFF_CHECKS) --out build/signoff/grade_bench -j $(THREADS)

# Worst setup and hold path of each class at the slow corner, the figures of the plan's section on
# the speed grade (a query, not a check). PATHS_DB and PATHS_SDC choose another layout or clock.
PATHS_DB ?= $(GRADE_FINAL)/$(BLOCK).odb
PATHS_SDC ?= $(GRADE_SRC)/constraints/mollymawk_func.sdc
PATHS_CORNER ?= slow_1p08V_125C
PATHS_CHECKS ?= $(GRADE)/checks
PATHS_SPEF = $(PATHS_CHECKS)/parasitics/$(subst /,.,$(basename $(PATHS_DB)))_$(PATHS_CORNER).spef
PATHS_OUT ?= $(PATHS_CHECKS)/path_classes_$(PATHS_CORNER).log
.PHONY: path-classes
path-classes: $(GRADE_SRC)/design.json
	$(MAKE) --no-print-directory CLOCK_DB=$(PATHS_DB) CHECKS=$(PATHS_CHECKS) $(PATHS_SPEF)
	LAYOUT_DB=$(PATHS_DB) CHECK_CORNER=$(PATHS_CORNER) FUNC_SDC=$(PATHS_SDC) CORNER_SPEF=$(PATHS_SPEF) \
	  $(call pnr_script,scripts/path_classes.tcl) > $(PATHS_OUT) 2>&1 || { tail -20 $(PATHS_OUT); exit 1; }
	sed -n '/^Setup at/,/^===/p' $(PATHS_OUT) | grep -v '^==='

# Late edges and the long run with the core at the speed grade's period: late edges on the RTL
# alone, since only its synchronizers have the hook, with fmt and ring drifting as in late-edges,
# and the long run on the RTL and the routed netlist. Each part runs to its end, and the last line names those that failed.
GRADE_CLOCKS = $(GRADE)/clocks
grade_bench_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_SRC)/design.json'))['bench']['files']))" 2>/dev/null)
GRADE_BENCH_OVERRIDES = RTL_FILES="$(call grade_list,files)" BENCH_FILES="$(grade_bench_files)"
GRADE_LONG_RUN_ARGS = LONG_RUN_ARGS=+period_ns=$(GRADE_CORE_NS)
.PHONY: grade-late-edges grade-long-run-rtl grade-long-run-routed grade-clocks
grade-late-edges: $(GRADE_SRC)/design.json
	$(MAKE) --no-print-directory late-edges $(GRADE_BENCH_OVERRIDES) CHECKS=$(GRADE_CLOCKS)/late_edges LATE_CORE_NS=$(GRADE_CORE_NS)

grade-long-run-rtl: $(GRADE_SRC)/design.json
	$(MAKE) --no-print-directory long-run $(GRADE_BENCH_OVERRIDES) $(GRADE_LONG_RUN_ARGS) LONG_RUN_LOG=$(GRADE_CLOCKS)/long_run_rtl.log

grade-long-run-routed: grade-layout
	$(call grade_make,long-run-netlist $(GRADE_LONG_RUN_ARGS) BENCH_FILES="$(grade_bench_files)" \
	  LONG_RUN_LOG=$(GRADE_CLOCKS)/long_run_routed.log)

GRADE_CLOCK_PARTS = grade-late-edges grade-long-run-rtl grade-long-run-routed
grade-clocks: grade-layout
	$(call run_parts,grade-clocks,$(GRADE_CLOCKS)/parts,$(GRADE_CLOCK_PARTS))

# Picture of the speed grade's routed layout
runs/mollymawk_120.png: $(GRADE_FINAL)/$(BLOCK).gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(GRADE_FINAL)/$(BLOCK).def PICTURE=$@ openroad -no_init -exit flow/picture.tcl \
	  > $(GRADE)/picture_final.log 2>&1 || { tail -20 $(GRADE)/picture_final.log; exit 1; }
grade-picture: runs/mollymawk_120.png

# The speed grade's own placement hook
$(GRADE)/results/ihp-sg13g2/$(BLOCK)/base/3_place.odb: flow/capture_place.tcl

# The timing ECO beside sign-off on the speed grade's database, the basis of its ECO hold margin
GRADE_SPREAD_SIGNOFF ?= build/signoff/mollymawk_120
.PHONY: grade-eco-spread
grade-eco-spread:
	$(call grade_make,eco-spread SPREAD_SIGNOFF=$(GRADE_SPREAD_SIGNOFF) SPREAD_OUT=$(GRADE)/checks/eco_spread.log)
