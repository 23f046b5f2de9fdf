# Revision B: the weight hold, as a change in the metal and via layers of release 1.1's layout.
# The revised sources are a patched copy under build/hold/src, and the revised layout comes from
# the ECO script on the finished 1.1 database.
HOLD = build/hold
HOLD_SRC = $(HOLD)/src
HOLD_PATCH = eco/revision_b.patch
HOLD_VARIANT = hold
HOLD_RESULTS = $(BUILD)/results/ihp-sg13g2/$(BLOCK)/$(HOLD_VARIANT)
HOLD_WORK = $(HOLD)/work
HOLD_FINAL = $(HOLD)/final
HOLD_CONFIG = signoff/mollymawk_hold.toml
HOLD_SOURCES = $(shell git ls-files rtl tb constraints) doc/interface.rst design.json

# Patched copy of the sources. Its design description names the copied files. The copy is made
# beside its place and moved there whole, so that a failed patch leaves no copy behind.
$(HOLD_SRC)/design.json: $(HOLD_PATCH) $(HOLD_SOURCES)
	rm -rf $(HOLD_SRC) $(HOLD_SRC).new && mkdir -p $(HOLD_SRC).new
	cp -r rtl tb doc constraints design.json $(HOLD_SRC).new/
	patch -p1 -s --no-backup-if-mismatch -d $(HOLD_SRC).new < $(HOLD_PATCH)
	sed -i -e 's#"\(rtl\|tb\|doc\)/#"$(HOLD_SRC)/\1/#g' -e 's#"inc": \["tb"\]#"inc": ["$(HOLD_SRC)/tb"]#' $(HOLD_SRC).new/design.json
	python3 -c "import json, os; d = json.load(open('$(HOLD_SRC).new/design.json')); \
	  paths = d['files'] + d['bench']['files'] + d['bench']['inc'] + [d['spec'], d['model']]; \
	  bad = [p for p in paths if not p.startswith('$(HOLD_SRC)/') or not os.path.exists(p.replace('$(HOLD_SRC)/', '$(HOLD_SRC).new/', 1))]; \
	  assert not bad, 'not in the patched copy: %s' % bad"
	mv $(HOLD_SRC).new $(HOLD_SRC)

hold_list = $(if $(wildcard $(HOLD_SRC)/design.json),$(shell python3 -c "import json; print(' '.join(json.load(open('$(HOLD_SRC)/design.json'))['$(1)'] or []))"))

.PHONY: hold-sources hold-synth hold-eco hold-layout
hold-sources: $(HOLD_SRC)/design.json

# Synthesis of the revised RTL, which the equivalence checks take as its netlist
$(HOLD)/synth/$(BLOCK).v: $(HOLD_SRC)/design.json $(FUNC_SDC) tools/synth.tcl
	rm -rf $(HOLD)/synth && mkdir -p $(HOLD)/synth
	RTL_INCLUDES="$(call hold_list,inc)" $(call synthesize,$(HOLD)/synth,$(FUNC_SDC),$(call hold_list,files)) > $(HOLD)/synth/synth.log 2>&1 \
	  || { tail -20 $(HOLD)/synth/synth.log; exit 1; }
hold-synth: $(HOLD)/synth/$(BLOCK).v

# The ECO on 1.1's finished database, with the spare cells named in its spare list. Its result is
# the filled database of a flow variant of its own, which the stock flow reports and streams out
# with the revised constraints. The rules of the revised layout are left out of the make calls
# below that run 1.1's checks and views on it.
BASE_FINAL = $(BUILD)/final
BASE_SPARES = $(BUILD)/handoff/$(BLOCK)_spares.csv
BASE_SCAN_REPORT = $(BUILD)/reports/ihp-sg13g2/$(BLOCK)/base/scan_chains.rpt
ifneq ($(FINAL),$(HOLD_FINAL))
$(HOLD_RESULTS)/6_1_fill.odb: $(BASE_FINAL)/$(BLOCK).odb $(BASE_SPARES) $(HOLD_SRC)/design.json eco/hold_eco.tcl eco/spare_cells.tcl \
  $(LAYOUT_TOOL_CHECKS)
	rm -rf $(HOLD_WORK) $(HOLD_RESULTS) && mkdir -p $(HOLD_WORK) $(HOLD_RESULTS)
	ECO_FROM=$(BASE_FINAL)/$(BLOCK).odb ECO_OUT=$@ ECO_WORK=$(HOLD_WORK) SPARE_LIST=$(BASE_SPARES) \
	  BASE_SCAN_REPORT=$(BASE_SCAN_REPORT) $(call pnr_layout_script,eco/hold_eco.tcl) > $(HOLD_WORK)/eco.log 2>&1; status=$$?; \
	  $(call judge,$(HOLD_WORK)/eco.log,^hold ECO:,^hold ECO: pass)
	cp $(HOLD_SRC)/constraints/mollymawk_func.sdc $(HOLD_RESULTS)/6_1_fill.sdc
	cp $(HOLD_SRC)/constraints/mollymawk_func.sdc $(HOLD_RESULTS)/6_final.sdc

$(HOLD_FINAL)/$(BLOCK).gds: $(HOLD_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(HOLD_VARIANT) do-6_report do-gds
	mkdir -p $(HOLD_FINAL)
	cp $(HOLD_RESULTS)/6_final.gds $(HOLD_FINAL)/$(BLOCK).gds
	cp $(HOLD_RESULTS)/6_final.odb $(HOLD_FINAL)/$(BLOCK).odb
	cp $(HOLD_RESULTS)/6_final.def $(HOLD_FINAL)/$(BLOCK).def
$(HOLD_FINAL)/$(BLOCK).odb $(HOLD_FINAL)/$(BLOCK).def: $(HOLD_FINAL)/$(BLOCK).gds ;
endif
hold-eco: $(HOLD_RESULTS)/6_1_fill.odb
hold-layout: $(HOLD_FINAL)/$(BLOCK).gds $(HOLD)/synth/$(BLOCK).v

# The project's own checks and the hand-off views of the revised block, by the rules of 1.1 with
# the revised database, chain report and folders
HOLD_OVERRIDES = FINAL=$(HOLD_FINAL) HANDOFF=$(HOLD)/handoff CHECKS=$(HOLD)/checks \
  ROUTED_DB=$(HOLD_FINAL)/$(BLOCK).odb SCAN_REPORT=$(HOLD_WORK)/scan_chains.rpt \
  FUNC_SDC=$(HOLD_SRC)/constraints/mollymawk_func.sdc SHIFT_SDC=$(HOLD_SRC)/constraints/mollymawk_shift.sdc \
  SPARES_IN_USE=$(HOLD_WORK)/spares_used.txt
# The revised layout's files are taken as they are (-o), so that 1.1's rules never remake them.
HOLD_AS_BUILT = $(foreach suffix,.gds .odb .def,-o $(HOLD_FINAL)/$(BLOCK)$(suffix))
.PHONY: hold-checks hold-handoff hold-bench signoff-hold
hold-checks: hold-layout
	$(MAKE) --no-print-directory layout_checks $(HOLD_OVERRIDES) $(HOLD_AS_BUILT)

hold-handoff: hold-layout
	$(MAKE) --no-print-directory handoff $(HOLD_OVERRIDES) $(HOLD_AS_BUILT)

# Sign-off checks of the revised sources alone, as for 1.1
hold-bench: $(HOLD_SRC)/design.json
	signoff run $(HOLD_CONFIG) --only $(SIGNOFF_CHECKS) --out build/signoff/hold_bench -j $(THREADS)

signoff-hold: hold-layout $(HOLD_SRC)/design.json signoff/power_sources.toml
	signoff run $(HOLD_CONFIG) --out build/signoff/mollymawk_hold -j $(THREADS); verdict=$$?; \
	  $(MAKE) --no-print-directory hold-checks; checks=$$?; \
	  test $$verdict -eq 0 -a $$checks -eq 0

# Picture of the spare cells that the ECO uses and the wires of the nets whose pins it changed
runs/mollymawk_hold_eco.png: $(HOLD_FINAL)/$(BLOCK).def scripts/picture_eco.py
	$(PYTHON_EXE) scripts/picture_eco.py $< $(HOLD_WORK)/spares_used.txt $(HOLD_WORK)/touched_nets.txt $@ \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
.PHONY: hold-picture
hold-picture: runs/mollymawk_hold_eco.png

# Layers of the GDS that the ECO changed, by the area of their difference (about 15 minutes)
$(HOLD)/masks.txt: $(BASE_FINAL)/$(BLOCK).gds $(HOLD_FINAL)/$(BLOCK).gds scripts/mask_diff.py
	$(PYTHON_EXE) scripts/mask_diff.py $(BASE_FINAL)/$(BLOCK).gds $(HOLD_FINAL)/$(BLOCK).gds > $@.new && mv $@.new $@
.PHONY: hold-masks
hold-masks: $(HOLD)/masks.txt
	cat $<

# 1.1's long run and late-edge sweep on revision B's RTL and bench
HOLD_BENCH_OVERRIDES = RTL_FILES="$(call hold_list,files)" \
  BENCH_FILES="$(shell python3 -c "import json; print(' '.join(json.load(open('$(HOLD_SRC)/design.json'))['bench']['files']))")" \
  CHECKS=$(HOLD)/checks
.PHONY: hold-long-run hold-late-edges
hold-long-run: $(HOLD_SRC)/design.json
	$(MAKE) --no-print-directory long-run $(HOLD_BENCH_OVERRIDES)

hold-late-edges: $(HOLD_SRC)/design.json
	$(MAKE) --no-print-directory late-edges $(HOLD_BENCH_OVERRIDES)

# One bench run on revision B's RTL, for example make hold-bench-run RUN="+test=hold"
.PHONY: hold-bench-run
hold-bench-run: $(HOLD_SRC)/design.json
	$(MAKE) --no-print-directory bench-run $(HOLD_BENCH_OVERRIDES)
