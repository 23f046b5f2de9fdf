# Build of the mollymawk block

.PHONY: all
all: place

# Synthesis, floorplan, placement and equivalence
include flow/flow.mk

# Checks of the layout beyond sign-off
include flow/checks.mk

# Hand-off views
include flow/handoff.mk

# Revision B, the weight hold, as an ECO on the 1.1 layout
include eco/hold.mk

# Release 1.3, the respin of revision B with clock arrival planned for hold
include flow/respin.mk

# Revision C, the commit that takes the place of a withdrawn one, as an ECO on the respin's layout
include eco/revision_c.mk

# Revision D, a request that core has seen kept beside a withdrawn one, laid out anew in revision C's
# boundary
include flow/revision_d.mk

# The 120 MHz speed grade of revision D, laid out anew in its boundary
include flow/speed_grade.mk

# Revision D laid out anew in the compact outline
include flow/compact.mk

# Sign-off checks of the sources: lock, design description, testbench, mutants and coverage
SIGNOFF_CONFIG = signoff/mollymawk.toml
SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
.PHONY: bench early ci
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS) --out build/signoff/bench -j $(THREADS)

# The reference model against worked vectors, and its flag rate on noise against the bounds' design rate
.PHONY: model-check
model-check:
	$(call model_sim,model_vectors_tb,tb/mollymawk_model.sv tests/model_vectors_tb.sv)
	$(call model_sim,model_noise_tb,tb/mollymawk_model.sv tests/model_noise_tb.sv)

# Bench files and macros as the sign-off bench takes them
bench_list = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench'].get('$(1)') or []))")
BENCH_FILES = $(call bench_list,files)
BENCH_DEFINES = $(call bench_list,defines)

# Two long integrations at M = 64 and N = 16 with noise at -12 dBFS, about 2.1 million core cycles
# and too long for the sign-off runs. The run prints its largest dump word as figures.
LONG_RUN_LOG = $(CHECKS)/long_run.log
LONG_RUN_ARGS ?=
.PHONY: long-run long-run-netlist
long-run:
	mkdir -p $(dir $(LONG_RUN_LOG))
	$(call bench_sim,mollymawk_tb,$(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES),+test=long +watchdog_us=60000 $(LONG_RUN_ARGS)) \
	  > $(LONG_RUN_LOG) 2>&1; status=$$?; \
	  $(call judge,$(LONG_RUN_LOG),^long run:,^BENCH PASS); \
	  grep -q '^FIGURE long_max_exponent' $(LONG_RUN_LOG) || { echo "FAILED, no figure in $(LONG_RUN_LOG)"; exit 1; }

# The same run on a netlist, the routed database's unless LONG_RUN_NETLIST names another
LONG_RUN_NETLIST ?= $(SIM_NETLIST)
long-run-netlist: $(LONG_RUN_NETLIST)
	mkdir -p $(dir $(LONG_RUN_LOG))
	$(call netlist_sim,mollymawk_tb,$(SIM_MODELS) $(LONG_RUN_NETLIST) $(BENCH_FILES),+test=long +watchdog_us=60000 $(LONG_RUN_ARGS)) \
	  > $(LONG_RUN_LOG) 2>&1; status=$$?; \
	  $(call judge,$(LONG_RUN_LOG),^long run:,^BENCH PASS); \
	  grep -q '^FIGURE long_max_exponent' $(LONG_RUN_LOG) || { echo "FAILED, no figure in $(LONG_RUN_LOG)"; exit 1; }

# One bench run on the RTL, for example make bench-run RUN="+test=commit"
RUN ?= +test=workload
BENCH_RUN_LOG ?= $(CHECKS)/bench_run.log
.PHONY: bench-run
bench-run:
	mkdir -p $(dir $(BENCH_RUN_LOG))
	$(call bench_sim,mollymawk_tb,$(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES),$(RUN)) > $(BENCH_RUN_LOG) 2>&1; status=$$?; \
	  tail -20 $(BENCH_RUN_LOG); test $$status -eq 0 && grep -q '^BENCH PASS' $(BENCH_RUN_LOG)

# Second edges at the synchronizers: every synchronizer takes each change one edge late at random
# (LATE_SEED, 0 for never). The windows are swept LATE_ROUNDS times, and the run fails if a window
# never ends on a second edge. The workload, the fmt resets, the stopstart run, with four rounds of
# its idle checks at a STOP, the core resets and the ring resets then run with the same seed. The
# core reset run fails if no trial ended on a second edge. Every step runs, and the last line names
# those that failed.
LATE_SEED ?= 1
LATE_ROUNDS ?= 6

# Each clock is within 1% of its nominal period and at no exact ratio of another, so that the phases
# between domains move through the run. The stopstart and fmt reset runs keep their faster ring
# clocks of about 12 and 30 ns, drifting as well.
LATE_CORE_NS ?= 9.98
LATE_FMT_NS ?= 25.013
LATE_RING_NS ?= 100.37
LATE_STOPSTART_RING_NS ?= 12.04
LATE_FMT_RESETS_RING_NS ?= 30.07
late_clocks = +period_ns=$(LATE_CORE_NS) +fmt_ns=$(LATE_FMT_NS) +ring_ns=$(1)

# $(call late_step,NAME,PLUSARGS,FIRST_LINE_OF_TABLE)
late_step = $(call bench_sim,mollymawk_tb,$(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES),$(2)) > $(CHECKS)/late_$(1).log 2>&1; \
  status=$$?; ( $(call judge,$(CHECKS)/late_$(1).log,$(3),^BENCH PASS) ) || failed="$$failed $(1)"

.PHONY: late-edges
late-edges:
	mkdir -p $(CHECKS)
	failed=; \
	$(call late_step,windows,+test=windows +sync_late_seed=$(LATE_SEED) +window_rounds=$(LATE_ROUNDS) +late_required \
	  +watchdog_us=60000 $(call late_clocks,$(LATE_RING_NS)),^WINDOW COUNT); \
	$(call late_step,workload,+test=workload +sync_late_seed=$(LATE_SEED) $(call late_clocks,$(LATE_RING_NS)),^run workload); \
	$(call late_step,fmt_resets,+test=fmt_resets +sync_late_seed=$(LATE_SEED) \
	  $(call late_clocks,$(LATE_FMT_RESETS_RING_NS)),^FMT RESET COUNT); \
	$(call late_step,stopstart,+test=stopstart +sync_late_seed=$(LATE_SEED) +idle_rounds=4 +late_required \
	  $(call late_clocks,$(LATE_STOPSTART_RING_NS)),^WINDOW idle_); \
	$(call late_step,core_resets,+test=core_resets +sync_late_seed=$(LATE_SEED) +late_required \
	  $(call late_clocks,$(LATE_RING_NS)),^CORE RESET COUNT); \
	$(call late_step,ring_resets,+test=ring_resets +sync_late_seed=$(LATE_SEED) $(call late_clocks,$(LATE_RING_NS)),^RING RESET); \
	test -z "$$failed" || { echo "late-edges FAILED:$$failed (logs in $(CHECKS)/late_*.log)"; exit 1; }

# Constraints and taps on the placed design
EARLY_OUT ?= build/signoff/early
early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(EARLY_OUT) -j $(THREADS)

# What CI runs on every landing
ci:
	scripts/ci_steps.sh

# The lock check of every sign-off configuration. Revision C's clock cases read a design
# description that their targets make, so their configuration is checked with case core.
LOCK_CONFIGS = mollymawk mollymawk_hold mollymawk_respin mollymawk_revc mollymawk_revc_clocks mollymawk_revd mollymawk_120 \
  mollymawk_compact
.PHONY: locks
locks:
	mkdir -p build/signoff
	failed=; for name in $(LOCK_CONFIGS); do \
	  vars=; test $$name = mollymawk_revc_clocks && vars="-D case=core"; \
	  signoff run signoff/$$name.toml $$vars --only lock --out build/signoff/lock_$$name -j $(THREADS) \
	    > build/signoff/lock_$$name.log 2>&1 || failed="$$failed $$name"; \
	  grep -h '^PASS  lock\|^FAIL  lock' build/signoff/lock_$$name.log | sed "s/^/$$name: /"; \
	done; \
	test -z "$$failed" || { echo "locks FAILED:$$failed"; exit 1; }

# Checks of 1.1's placed design for make signoff: floorplan and scan targets, equivalence of the
# placed netlist and the early sign-off. The whole sign-off run holds 1.1's bench, mutants and
# coverage.
.PHONY: placed-checks
placed-checks:
	$(MAKE) --no-print-directory -k check_floorplan equivalence early

# Make targets side by side, each into DIR/TARGET.log, each to its end whatever the others give:
# $(call run_parts,NAME,DIR,TARGETS)
run_parts = mkdir -p $(2); rm -f $(2)/*.status; \
  for part in $(3); do ( $(MAKE) --no-print-directory $$part > $(2)/$$part.log 2>&1; echo $$? > $(2)/$$part.status ) & done; \
  wait; failed=; for part in $(3); do \
    status=$$(cat $(2)/$$part.status 2>/dev/null || echo missing); echo "$(1): $$part exit $$status ($(2)/$$part.log)"; \
    test "$$status" = 0 || failed="$$failed $$part"; done; \
  test -z "$$failed" || { echo "$(1) FAILED:$$failed"; exit 1; }

# Whole sign-off from the sources: layout to GDS, the sign-off command, then the project's own
# checks, for revision D at 100 MHz, its speed grade and its compact outline. Each runs to its end
# whatever the others give (make -j3). The earlier releases' targets (signoff-base, signoff-hold,
# signoff-respin and signoff-revc) are not part of it. Run at most four sign-offs side by side: six
# with their DRC decks need more than 47 GB, and the kernel then kills a DRC run.
.PHONY: signoff signoff-base
signoff:
	$(MAKE) --no-print-directory -k signoff-revd signoff-grade signoff-compact

signoff-base: $(FINAL)/$(BLOCK).gds signoff/power_sources.toml
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS); verdict=$$?; \
	  $(MAKE) --no-print-directory layout_checks; checks=$$?; \
	  $(MAKE) --no-print-directory placed-checks; placed=$$?; \
	  test $$verdict -eq 0 -a $$checks -eq 0 -a $$placed -eq 0

# Timing ECO beside sign-off, endpoint by endpoint
include flow/spread.mk
