# Revision D: a ring request that core has seen waits beside a withdrawn one of the same kind, and
# both are carried out. Revision C's patched sources are patched again (eco/revision_d.patch) under
# build/revd/src and laid out anew with the respin's settings in revision C's boundary, under
# build/revd. Each target runs 1.1's rule of the same name with revision D's overrides, as the
# speed grade's do.
REVD = build/revd
REVD_SRC = $(REVD)/src
REVD_PATCH = eco/revision_d.patch
REVD_CONFIG = signoff/mollymawk_revd.toml
REVD_FINAL = $(REVD)/final

$(REVD_SRC)/design.json: $(REVC_SRC)/design.json $(REVD_PATCH)
	rm -rf $(REVD_SRC) $(REVD_SRC).new && mkdir -p $(REVD_SRC).new
	cp -r $(REVC_SRC)/rtl $(REVC_SRC)/tb $(REVC_SRC)/doc $(REVC_SRC)/constraints $(REVC_SRC)/design.json $(REVD_SRC).new/
	patch -p1 -s --no-backup-if-mismatch -d $(REVD_SRC).new < $(REVD_PATCH)
	sed -i 's#"$(REVC_SRC)/#"$(REVD_SRC)/#g' $(REVD_SRC).new/design.json
	python3 -c "import json, os; d = json.load(open('$(REVD_SRC).new/design.json')); \
	  paths = d['files'] + d['bench']['files'] + d['bench']['inc'] + [d['spec'], d['model']]; \
	  bad = [p for p in paths if not p.startswith('$(REVD_SRC)/') or not os.path.exists(p.replace('$(REVD_SRC)/', '$(REVD_SRC).new/', 1))]; \
	  assert not bad, 'not in the patched copy: %s' % bad"
	mv $(REVD_SRC).new $(REVD_SRC)

revd_list = $(if $(wildcard $(REVD_SRC)/design.json),$(shell python3 -c "import json; print(' '.join(json.load(open('$(REVD_SRC)/design.json'))['$(1)'] or []))"))
revd_bench_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(REVD_SRC)/design.json'))['bench']['files']))" 2>/dev/null)

REVD_OVERRIDES = BUILD=$(REVD) FLOW_CONFIG=flow/config_respin.mk \
  RTL_FILES="$(call revd_list,files)" RTL_INCLUDES="$(call revd_list,inc)" \
  FUNC_SDC=$(REVD_SRC)/constraints/mollymawk_func.sdc SHIFT_SDC=$(abspath $(REVD_SRC)/constraints/mollymawk_shift.sdc) \
  REPAIR_TIMING_ARGS="$(RESPIN_REPAIR_TIMING_ARGS)" CHECKS=$(REVD)/checks SIGNOFF_CONFIG=$(REVD_CONFIG) \
  EARLY_OUT=build/signoff/revd_early HOLD_AREA_BASE_LOG=
revd_make = $(MAKE) --no-print-directory $(1) $(REVD_OVERRIDES)

.PHONY: revd-sources revd-synth revd-place revd-cts revd-grt revd-layout revd-equivalence revd-floorplan-check \
  revd-early revd-placed-checks revd-checks revd-handoff signoff-revd revd-bench revd-picture
revd-sources: $(REVD_SRC)/design.json
revd-synth revd-place revd-cts revd-grt revd-layout: $(REVD_SRC)/design.json
revd-synth:
	$(call revd_make,synth)
revd-place:
	$(call revd_make,place)
revd-cts:
	$(call revd_make,cts)
revd-grt:
	$(call revd_make,grt)
revd-layout:
	$(call revd_make,final)

revd-equivalence: revd-place
	$(call revd_make,equivalence)

revd-floorplan-check: revd-place
	$(call revd_make,check_floorplan)

revd-early: revd-place
	$(call revd_make,early)

# Floorplan and scan targets, equivalence of the placed netlist and the early sign-off, each to its
# end whatever the others give
revd-placed-checks: revd-place
	$(MAKE) --no-print-directory -k revd-floorplan-check revd-equivalence revd-early

# The project's own checks and the hand-off views of revision D's routed database
revd-checks: revd-layout
	$(call revd_make,layout_checks)

revd-handoff: revd-layout
	$(call revd_make,handoff)

# Sign-off checks of revision D's sources alone: lock, design, bench, mutants and coverage
revd-bench: $(REVD_SRC)/design.json
	signoff run $(REVD_CONFIG) --only $(SIGNOFF_CHECKS) --out build/signoff/revd_bench -j $(THREADS)

# One bench run on revision D's RTL, for example make revd-bench-run RUN="+test=commit"
REVD_BENCH_OVERRIDES = RTL_FILES="$(call revd_list,files)" BENCH_FILES="$(revd_bench_files)"
.PHONY: revd-bench-run
revd-bench-run: $(REVD_SRC)/design.json
	$(MAKE) --no-print-directory bench-run $(REVD_BENCH_OVERRIDES) CHECKS=$(REVD)/checks

# Late edges on the RTL, and the long run on the RTL and the routed netlist, at the nominal core
# clock. Each part runs to its end, and the last line names those that failed.
REVD_CLOCKS = $(REVD)/clocks
.PHONY: revd-late-edges revd-long-run-rtl revd-long-run-routed revd-clocks
revd-late-edges: $(REVD_SRC)/design.json
	$(MAKE) --no-print-directory late-edges $(REVD_BENCH_OVERRIDES) CHECKS=$(REVD_CLOCKS)/late_edges

revd-long-run-rtl: $(REVD_SRC)/design.json
	$(MAKE) --no-print-directory long-run $(REVD_BENCH_OVERRIDES) LONG_RUN_LOG=$(REVD_CLOCKS)/long_run_rtl.log

revd-long-run-routed: revd-layout
	$(call revd_make,long-run-netlist BENCH_FILES="$(revd_bench_files)" LONG_RUN_LOG=$(REVD_CLOCKS)/long_run_routed.log)

REVD_CLOCK_PARTS = revd-late-edges revd-long-run-rtl revd-long-run-routed
revd-clocks: revd-layout
	$(call run_parts,revd-clocks,$(REVD_CLOCKS)/parts,$(REVD_CLOCK_PARTS))

# Revision D's files come from its own make targets, which run first.
ifneq ($(BUILD),$(REVD))
$(foreach suffix,.odb .def .gds,$(REVD_FINAL)/$(BLOCK)$(suffix)): | revd-layout ;
endif

# The frozen table starts from the respin's DEF, whose boundary revision C kept.
signoff-revd: revd-layout $(REVD_SRC)/design.json signoff/power_sources.toml $(RESPIN_FINAL)/$(BLOCK).def
	signoff run $(REVD_CONFIG) --out build/signoff/mollymawk_revd -j $(THREADS); verdict=$$?; \
	  $(MAKE) --no-print-directory revd-checks; checks=$$?; \
	  $(MAKE) --no-print-directory revd-clocks; clocks=$$?; \
	  $(MAKE) --no-print-directory revd-placed-checks; placed=$$?; \
	  test $$verdict -eq 0 -a $$checks -eq 0 -a $$clocks -eq 0 -a $$placed -eq 0

# Picture of revision D's routed layout
runs/mollymawk_revd.png: $(REVD_FINAL)/$(BLOCK).gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(REVD_FINAL)/$(BLOCK).def PICTURE=$@ openroad -no_init -exit flow/picture.tcl \
	  > $(REVD)/picture_final.log 2>&1 || { tail -20 $(REVD)/picture_final.log; exit 1; }
revd-picture: runs/mollymawk_revd.png

# The timing ECO beside sign-off on revision D's database
REVD_SPREAD_SIGNOFF ?= build/signoff/mollymawk_revd
.PHONY: revd-eco-spread
revd-eco-spread:
	$(call revd_make,eco-spread SPREAD_SIGNOFF=$(REVD_SPREAD_SIGNOFF) SPREAD_OUT=$(REVD)/checks/eco_spread.log)
