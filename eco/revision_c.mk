# Revision C: after a ring reset, a new commit takes the place of one that core had seen and that
# still waits for a long integration. It is made as a change in the metal and via layers of the
# respin's layout (release 1.3). The revised sources are revision B's patched copy, patched again
# under build/revc/src, and the revised layout comes from the ECO script on the respin's finished
# database.
REVC = build/revc
REVC_SRC = $(REVC)/src
REVC_PATCH = eco/revision_c.patch
REVC_VARIANT = revc
REVC_RESULTS = $(RESPIN)/results/ihp-sg13g2/$(BLOCK)/$(REVC_VARIANT)
REVC_WORK = $(REVC)/work
REVC_FINAL = $(REVC)/final
REVC_CONFIG = signoff/mollymawk_revc.toml

$(REVC_SRC)/design.json: $(HOLD_SRC)/design.json $(REVC_PATCH)
	rm -rf $(REVC_SRC) $(REVC_SRC).new && mkdir -p $(REVC_SRC).new
	cp -r $(HOLD_SRC)/rtl $(HOLD_SRC)/tb $(HOLD_SRC)/doc $(HOLD_SRC)/constraints $(HOLD_SRC)/design.json $(REVC_SRC).new/
	patch -p1 -s --no-backup-if-mismatch -d $(REVC_SRC).new < $(REVC_PATCH)
	sed -i 's#"$(HOLD_SRC)/#"$(REVC_SRC)/#g' $(REVC_SRC).new/design.json
	python3 -c "import json, os; d = json.load(open('$(REVC_SRC).new/design.json')); \
	  paths = d['files'] + d['bench']['files'] + d['bench']['inc'] + [d['spec'], d['model']]; \
	  bad = [p for p in paths if not p.startswith('$(REVC_SRC)/') or not os.path.exists(p.replace('$(REVC_SRC)/', '$(REVC_SRC).new/', 1))]; \
	  assert not bad, 'not in the patched copy: %s' % bad"
	mv $(REVC_SRC).new $(REVC_SRC)

revc_list = $(if $(wildcard $(REVC_SRC)/design.json),$(shell python3 -c "import json; print(' '.join(json.load(open('$(REVC_SRC)/design.json'))['$(1)'] or []))"))

.PHONY: revc-sources revc-synth revc-eco revc-layout
revc-sources: $(REVC_SRC)/design.json

# Synthesis of the revised RTL, which the equivalence checks take as its netlist
$(REVC)/synth/$(BLOCK).v: $(REVC_SRC)/design.json $(FUNC_SDC) tools/synth.tcl
	rm -rf $(REVC)/synth && mkdir -p $(REVC)/synth
	RTL_INCLUDES="$(call revc_list,inc)" $(call synthesize,$(REVC)/synth,$(REVC_SRC)/constraints/mollymawk_func.sdc,$(call revc_list,files)) \
	  > $(REVC)/synth/synth.log 2>&1 || { tail -20 $(REVC)/synth/synth.log; exit 1; }
revc-synth: $(REVC)/synth/$(BLOCK).v

# The ECO on the respin's finished database, with the spare cells of the respin's spare list. Its
# result is the filled database of a flow variant of the respin, which the stock flow reports and
# streams out with the respin's settings.
RESPIN_SPARES = $(RESPIN)/handoff/$(BLOCK)_spares.csv
RESPIN_SCAN_REPORT = $(RESPIN)/reports/ihp-sg13g2/$(BLOCK)/base/scan_chains.rpt
# The respin's files come from its own make targets, which run first.
ifneq ($(BUILD),$(RESPIN))
$(foreach suffix,.odb .def .gds,$(RESPIN_FINAL)/$(BLOCK)$(suffix)): | respin-layout ;
$(RESPIN_SPARES): $(RESPIN_FINAL)/$(BLOCK).odb
	$(call respin_make,$@)
endif

$(REVC_RESULTS)/6_1_fill.odb: $(RESPIN_FINAL)/$(BLOCK).odb $(RESPIN_SPARES) $(REVC_SRC)/design.json eco/revision_c_eco.tcl \
  eco/spare_cells.tcl $(LAYOUT_TOOL_CHECKS)
	rm -rf $(REVC_WORK) $(REVC_RESULTS) && mkdir -p $(REVC_WORK) $(REVC_RESULTS)
	ECO_FROM=$(RESPIN_FINAL)/$(BLOCK).odb ECO_OUT=$@ ECO_WORK=$(REVC_WORK) SPARE_LIST=$(RESPIN_SPARES) \
	  $(call pnr_layout_script,eco/revision_c_eco.tcl) > $(REVC_WORK)/eco.log 2>&1; status=$$?; \
	  $(call judge,$(REVC_WORK)/eco.log,^revision C ECO:,^revision C ECO: pass)
	cp $(RESPIN_SCAN_REPORT) $(REVC_WORK)/scan_chains.rpt
	cp $(REVC_SRC)/constraints/mollymawk_func.sdc $(REVC_RESULTS)/6_1_fill.sdc
	cp $(REVC_SRC)/constraints/mollymawk_func.sdc $(REVC_RESULTS)/6_final.sdc

.PHONY: revc-report
revc-report:
	$(ORFS) FLOW_VARIANT=$(REVC_VARIANT) do-6_report do-gds

$(REVC_FINAL)/$(BLOCK).gds: $(REVC_RESULTS)/6_1_fill.odb
	$(call respin_make,revc-report)
	mkdir -p $(REVC_FINAL)
	cp $(REVC_RESULTS)/6_final.gds $(REVC_FINAL)/$(BLOCK).gds
	cp $(REVC_RESULTS)/6_final.odb $(REVC_FINAL)/$(BLOCK).odb
	cp $(REVC_RESULTS)/6_final.def $(REVC_FINAL)/$(BLOCK).def
$(REVC_FINAL)/$(BLOCK).odb $(REVC_FINAL)/$(BLOCK).def: $(REVC_FINAL)/$(BLOCK).gds ;
revc-eco: $(REVC_RESULTS)/6_1_fill.odb
revc-layout: $(REVC_FINAL)/$(BLOCK).gds $(REVC)/synth/$(BLOCK).v

# The project's own checks and the hand-off views of the revised block, by the rules of the respin
# with the revised database, sources and folders
REVC_OVERRIDES = $(RESPIN_OVERRIDES) FINAL=$(REVC_FINAL) HANDOFF=$(REVC)/handoff CHECKS=$(REVC)/checks \
  ROUTED_DB=$(REVC_FINAL)/$(BLOCK).odb SCAN_REPORT=$(REVC_WORK)/scan_chains.rpt \
  FUNC_SDC=$(REVC_SRC)/constraints/mollymawk_func.sdc SHIFT_SDC=$(abspath $(REVC_SRC)/constraints/mollymawk_shift.sdc) \
  SPARES_IN_USE=$(REVC_WORK)/spares_used.txt SIGNOFF_CONFIG=$(REVC_CONFIG) \
  RTL_FILES="$(call revc_list,files)" RTL_INCLUDES="$(call revc_list,inc)"
REVC_AS_BUILT = $(foreach suffix,.gds .odb .def,-o $(REVC_FINAL)/$(BLOCK)$(suffix))
revc_make = $(MAKE) --no-print-directory $(1) $(REVC_OVERRIDES) $(REVC_AS_BUILT)

.PHONY: revc-checks revc-handoff revc-bench signoff-revc
revc-checks: revc-layout hold-buffers-revision-b
	$(call revc_make,layout_checks)

revc-handoff: revc-layout hold-buffers-revision-b
	$(call revc_make,handoff)

# Sign-off checks of the revised sources alone, as for 1.1
revc-bench: $(REVC_SRC)/design.json
	signoff run $(REVC_CONFIG) --only $(SIGNOFF_CHECKS) --out build/signoff/revc_bench -j $(THREADS)

signoff-revc: revc-layout $(REVC_SRC)/design.json signoff/power_sources.toml
	signoff run $(REVC_CONFIG) --out build/signoff/mollymawk_revc -j $(THREADS); verdict=$$?; \
	  $(MAKE) --no-print-directory revc-checks; checks=$$?; \
	  $(MAKE) --no-print-directory revc-clocks; clocks=$$?; \
	  test $$verdict -eq 0 -a $$checks -eq 0 -a $$clocks -eq 0

# The frozen table starts from the respin's DEF.
signoff-revc: $(RESPIN_FINAL)/$(BLOCK).def

# Picture of the spare cells that the ECO uses and the wires of the nets whose pins it changed
runs/mollymawk_revc_eco.png: $(REVC_FINAL)/$(BLOCK).def scripts/picture_eco.py
	$(PYTHON_EXE) scripts/picture_eco.py $< $(REVC_WORK)/spares_used.txt $(REVC_WORK)/touched_nets.txt $@ \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
.PHONY: revc-picture
revc-picture: runs/mollymawk_revc_eco.png

# Layers of the GDS that the ECO changed, by the area of their difference (about 15 minutes)
$(REVC)/masks.txt: $(RESPIN_FINAL)/$(BLOCK).gds $(REVC_FINAL)/$(BLOCK).gds scripts/mask_diff.py
	$(PYTHON_EXE) scripts/mask_diff.py $(RESPIN_FINAL)/$(BLOCK).gds $(REVC_FINAL)/$(BLOCK).gds > $@.new && mv $@.new $@
.PHONY: revc-masks
revc-masks: $(REVC)/masks.txt
	cat $<

# The long run and late-edge sweep on revision C's RTL and bench
REVC_BENCH_CHECKS ?= $(REVC)/checks
revc_bench_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(REVC_SRC)/design.json'))['bench']['files']))" 2>/dev/null)
REVC_BENCH_OVERRIDES = RTL_FILES="$(call revc_list,files)" BENCH_FILES="$(revc_bench_files)" CHECKS=$(REVC_BENCH_CHECKS)
.PHONY: revc-long-run revc-late-edges
revc-long-run: $(REVC_SRC)/design.json
	$(MAKE) --no-print-directory long-run $(REVC_BENCH_OVERRIDES)

revc-late-edges: $(REVC_SRC)/design.json
	$(MAKE) --no-print-directory late-edges $(REVC_BENCH_OVERRIDES)

# One bench run on revision C's RTL, for example make revc-bench-run RUN="+test=commit"
.PHONY: revc-bench-run
revc-bench-run: $(REVC_SRC)/design.json
	$(MAKE) --no-print-directory bench-run $(REVC_BENCH_OVERRIDES)

# Clock cases of revision C. The core runs at CASE_CORE_NS (120 MHz), with fmt and ring at their
# nominal periods (case core) or at the drifting periods that each sign-off run gives itself (case
# drift). Each case has its own design description, which sign-off's second configuration of
# revision C reads, so that the sign-off runs the bench's twelve runs on the RTL and on both
# netlists with its own clock periods. The late-edge steps take CASE_FMT_NS and CASE_RING_NS, each
# within 1% of nominal and at no exact ratio of the core, in case drift.
CASE_CORE_NS ?= 8.333
CASE_FMT_NS ?= 25.013
CASE_RING_NS ?= 100.37
CLOCK_CASES = $(REVC)/clocks
REVC_CLOCKS_CONFIG = signoff/mollymawk_revc_clocks.toml
case_periods_core = $(CASE_CORE_NS) nominal
case_periods_drift = $(CASE_CORE_NS) own

CLOCK_CASE_SIGNOFF = revc-clocks-signoff-core revc-clocks-signoff-drift
.PHONY: $(CLOCK_CASE_SIGNOFF)
$(CLOCK_CASE_SIGNOFF): revc-clocks-signoff-%: revc-layout
	rm -rf $(CLOCK_CASES)/$* && mkdir -p $(CLOCK_CASES)/$*
	python3 scripts/clock_case.py $(REVC_SRC)/design.json $(CLOCK_CASES)/$*/design.json $(case_periods_$*)
	signoff run $(REVC_CLOCKS_CONFIG) -D case=$* --only bench,gatesim --out build/signoff/revc_clocks_$* -j $(THREADS)

# Late edges on the RTL alone, since only its synchronizers have the hook. The stopstart and fmt reset
# steps keep their faster ring clocks, at 12 and 30 ns in case core and drifting in case drift.
.PHONY: revc-clocks-late-edges-core revc-clocks-late-edges-drift
revc-clocks-late-edges-core: $(REVC_SRC)/design.json
	$(MAKE) --no-print-directory revc-late-edges REVC_BENCH_CHECKS=$(CLOCK_CASES)/late_edges_core LATE_CORE_NS=$(CASE_CORE_NS) \
	  LATE_FMT_NS=25 LATE_RING_NS=100 LATE_STOPSTART_RING_NS=12 LATE_FMT_RESETS_RING_NS=30

revc-clocks-late-edges-drift: $(REVC_SRC)/design.json
	$(MAKE) --no-print-directory revc-late-edges REVC_BENCH_CHECKS=$(CLOCK_CASES)/late_edges_drift LATE_CORE_NS=$(CASE_CORE_NS) \
	  LATE_FMT_NS=$(CASE_FMT_NS) LATE_RING_NS=$(CASE_RING_NS)

# The long run with the core at CASE_CORE_NS, on the RTL, the synthesized netlist and the routed one
CASE_LONG_RUN_ARGS = LONG_RUN_ARGS=+period_ns=$(CASE_CORE_NS)
.PHONY: revc-clocks-long-run-rtl revc-clocks-long-run-synth revc-clocks-long-run-routed
revc-clocks-long-run-rtl: $(REVC_SRC)/design.json
	$(MAKE) --no-print-directory revc-long-run $(CASE_LONG_RUN_ARGS) LONG_RUN_LOG=$(CLOCK_CASES)/long_run_rtl.log

revc-clocks-long-run-synth: revc-synth
	$(call revc_make,long-run-netlist $(CASE_LONG_RUN_ARGS) LONG_RUN_NETLIST=$(REVC)/synth/$(BLOCK).v \
	  BENCH_FILES="$(revc_bench_files)" LONG_RUN_LOG=$(CLOCK_CASES)/long_run_synth.log)

revc-clocks-long-run-routed: revc-layout
	$(call revc_make,long-run-netlist $(CASE_LONG_RUN_ARGS) BENCH_FILES="$(revc_bench_files)" \
	  LONG_RUN_LOG=$(CLOCK_CASES)/long_run_routed.log)

# Every clock case. The parts run side by side, each into its own log, and each runs to its end.
# The last line names those that failed.
CLOCK_CASE_PARTS = $(CLOCK_CASE_SIGNOFF) revc-clocks-late-edges-core revc-clocks-late-edges-drift \
  revc-clocks-long-run-rtl revc-clocks-long-run-synth revc-clocks-long-run-routed
.PHONY: revc-clocks
revc-clocks: revc-layout
	$(call run_parts,revc-clocks,$(CLOCK_CASES)/parts,$(CLOCK_CASE_PARTS))
