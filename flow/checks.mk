# Checks of the layout that sign-off does not make
include tools/checks.mk

CHECKS = build/checks
SCAN_REPORT = $(BUILD)/reports/ihp-sg13g2/$(BLOCK)/base/scan_chains.rpt

# Databases under check. The simulations take the routed one unless told otherwise, for example
# SIM_DB=$(RESULTS)/3_place.odb before routing.
ROUTED_DB ?= $(BUILD)/final/$(BLOCK).odb
SIM_DB ?= $(ROUTED_DB)
CLOCK_DB ?= $(ROUTED_DB)
HOLD_DB ?= $(ROUTED_DB)

KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS = $(KIT_MODELS)/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
# The netlist is named after the database's path, so that one from another build is never taken.
SIM_NETLIST = $(CHECKS)/netlist/$(subst /,.,$(basename $(SIM_DB))).v

# A check passes only when its tool exits 0 and its log holds its pass line. The log's table is
# printed either way.
# $(call judge,LOG,FIRST_LINE_OF_TABLE,PASS_LINE)
judge = sed -n '/$(2)/,$$p' $(1); \
  if [ $$status -ne 0 ] || ! grep -q '$(3)' $(1); then \
    grep -q '$(2)' $(1) || tail -30 $(1); echo "FAILED, see $(1)"; exit 1; fi

.PHONY: scan_shift xcheck clock_targets hold_buffers check_floorplan_final layout_checks
layout_checks: scan_shift xcheck clock_targets hold_buffers check_floorplan_final

$(SIM_NETLIST): $(SIM_DB) scripts/layout_netlist.tcl
	mkdir -p $(dir $@)
	LAYOUT_DB=$< NETLIST_OUT=$@ $(call pnr_script,scripts/layout_netlist.tcl) > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }

# Every chain of the stitched netlist shifts a pattern through in exactly its length
scan_shift: $(SIM_NETLIST) $(SCAN_REPORT) tb/scan_shift_tb.sv
	$(call netlist_sim,scan_shift_tb,tb/scan_shift_tb.sv $(SIM_NETLIST) $(SIM_MODELS),+scan_report=$(SCAN_REPORT)) \
	  > $(CHECKS)/scan_shift.log 2>&1; status=$$?; \
	  $(call judge,$(CHECKS)/scan_shift.log,^chain  expected,^SCAN SHIFT PASS)

# No control output or SRAM enable unknown once reset has acted, in functional mode
xcheck: $(SIM_NETLIST) tb/xcheck_tb.sv
	$(call netlist_sim,xcheck_tb,tb/xcheck_tb.sv $(SIM_NETLIST) $(SIM_MODELS)) \
	  > $(CHECKS)/xcheck.log 2>&1; status=$$?; \
	  $(call judge,$(CHECKS)/xcheck.log,^signal  *samples,^XCHECK PASS)

# Parasitics of each corner
# The rules describe one process corner. Capacitance is scaled through the SPEF's unit, up 12% at
# the slow corner and down 12% at the fast one, as sign-off does with the same rules. Resistance
# stays as extracted.
RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
capacitance_scale_slow_1p08V_125C = 1.12
capacitance_scale_typ_1p20V_25C = 1
capacitance_scale_fast_1p32V_m40C = 0.88

# Nominal SPEF of the database that is the first prerequisite: $(call extract_nominal,LOG)
extract_nominal = LAYOUT_DB=$< RC_RULES=$(RC_RULES) NOMINAL_SPEF=$@ $(call pnr_script,flow/nominal_parasitics.tcl) \
  > $(1) 2>&1 || { tail -20 $(1); rm -f $@; exit 1; }

# The nominal SPEF that is the first prerequisite, scaled to one corner: $(call scale_capacitance,CORNER)
scale_capacitance = test -n '$(capacitance_scale_$(1))' || { echo "No capacitance scale for the corner $(1)"; exit 1; }; \
  sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(capacitance_scale_$(1)) PF/' $< > $@; \
  grep -q '^\*C_UNIT $(capacitance_scale_$(1)) PF$$' $@ || { echo "No nominal capacitance unit in $<"; rm -f $@; exit 1; }

# Skew, insertion delay and port registers of each domain at every corner in functional mode, and in
# shift mode each tree with the difference in arrival at every chain hop between trees. Each mode
# and corner has a session of its own, with that corner's libraries and parasitics only.
CLOCK_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_MODES = func shift

# The parasitics are named after the database's path, so that those of another build are never taken.
CLOCK_SPEF = $(CHECKS)/parasitics/$(subst /,.,$(basename $(CLOCK_DB)))
$(CLOCK_SPEF)_nominal.spef: $(CLOCK_DB) flow/nominal_parasitics.tcl
	mkdir -p $(dir $@)
	$(call extract_nominal,$(basename $@).log)

$(CLOCK_SPEF)_%.spef: $(CLOCK_SPEF)_nominal.spef
	$(call scale_capacitance,$*)

clock_targets: $(CLOCK_DB) scripts/clock_targets.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SCAN_REPORT) \
  $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_SPEF)_$(corner).spef)
	mkdir -p $(CHECKS)
	failed=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  log=$(CHECKS)/clock_targets_$${mode}_$$corner.log; \
	  LAYOUT_DB=$(CLOCK_DB) CHECK_MODE=$$mode CHECK_CORNER=$$corner CORNER_SPEF=$(CLOCK_SPEF)_$$corner.spef \
	    FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) SCAN_REPORT=$(SCAN_REPORT) \
	    $(call pnr_script,scripts/clock_targets.tcl) > $$log 2>&1; status=$$?; \
	  ( $(call judge,$$log,^Clock arrivals,^clock_targets: all targets met) ) || failed=1; \
	done; done; exit $$failed

# Hold-buffer area by domain and class on the routed database. The flow's hold repair names its
# buffers hold*, and any delay cell counts as well.
# HOLD_AREA_BASE_LOG names this check's log of another layout, whose area times
# HOLD_AREA_BASE_SHARE is then a bound as well.
HOLD_BUFFER_NAMES ?= hold*
HOLD_AREA_BASE_LOG ?=
HOLD_AREA_BASE_SHARE ?= 1
hold_buffers: $(HOLD_DB) scripts/hold_buffers.tcl $(FUNC_SDC) $(HOLD_AREA_BASE_LOG)
	mkdir -p $(CHECKS)
	LAYOUT_DB=$(HOLD_DB) FUNC_SDC=$(FUNC_SDC) HOLD_BUFFER_NAMES='$(HOLD_BUFFER_NAMES)' \
	  HOLD_AREA_BASE_LOG='$(HOLD_AREA_BASE_LOG)' HOLD_AREA_BASE_SHARE='$(HOLD_AREA_BASE_SHARE)' $(call pnr_script,scripts/hold_buffers.tcl) \
	  > $(CHECKS)/hold_buffers.log 2>&1; status=$$?; \
	  $(call judge,$(CHECKS)/hold_buffers.log,^Hold buffers in,^pass: hold buffers)

# Floorplan and scan targets on the routed database. After an ECO, SPARES_IN_USE names the list of
# the spare cells that it wired in, one instance a line.
SPARES_IN_USE ?=
check_floorplan_final: $(ROUTED_DB) scripts/check_floorplan.tcl
	LAYOUT_DB=$(ROUTED_DB) CHECK_STAGE=final CHECK_SETTINGS=$(FLOW_CONFIG) SPARES_IN_USE='$(SPARES_IN_USE)' $(call pnr_script,scripts/check_floorplan.tcl)

# Hold delay that each class of endpoint needs on a database at every corner, the figures behind
# the plan's section on clock arrival (a query, not a check)
NEEDS_DB ?= $(ROUTED_DB)
NEEDS_SPEF ?= $(CLOCK_SPEF)
.PHONY: hold-needs
hold-needs: $(NEEDS_DB) scripts/hold_needs.tcl scripts/hold_needs.py \
  $(if $(NEEDS_SPEF),$(foreach corner,$(CLOCK_CORNERS),$(NEEDS_SPEF)_$(corner).spef))
	mkdir -p $(CHECKS)
	for corner in $(CLOCK_CORNERS); do \
	  spef=$(if $(NEEDS_SPEF),$(NEEDS_SPEF)_$$corner.spef); \
	  LAYOUT_DB=$(NEEDS_DB) CHECK_CORNER=$$corner CORNER_SPEF=$$spef FUNC_SDC=$(FUNC_SDC) HOLD_BUFFER_NAMES='$(HOLD_BUFFER_NAMES)' \
	    NEEDS_OUT=$(CHECKS)/hold_needs_$$corner.txt $(call pnr_script,scripts/hold_needs.tcl) > $(CHECKS)/hold_needs_$$corner.log 2>&1 \
	    || { tail -20 $(CHECKS)/hold_needs_$$corner.log; exit 1; }; \
	done
	python3 scripts/hold_needs.py $(CHECKS)

# Clock arrival by sink group at every corner, for the records (a query, not a check)
.PHONY: clock-groups
clock-groups: $(CLOCK_DB) scripts/clock_groups.tcl $(FUNC_SDC) $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_SPEF)_$(corner).spef)
	mkdir -p $(CHECKS)
	for corner in $(CLOCK_CORNERS); do \
	  LAYOUT_DB=$(CLOCK_DB) CHECK_CORNER=$$corner CORNER_SPEF=$(CLOCK_SPEF)_$$corner.spef FUNC_SDC=$(FUNC_SDC) \
	    $(call pnr_script,scripts/clock_groups.tcl) > $(CHECKS)/clock_groups_$$corner.log 2>&1 \
	    || { tail -20 $(CHECKS)/clock_groups_$$corner.log; exit 1; }; \
	done
	sed -n '/^corner /p' $(CHECKS)/clock_groups_$(firstword $(CLOCK_CORNERS)).log
	for corner in $(CLOCK_CORNERS); do sed -n "/^$$corner /p" $(CHECKS)/clock_groups_$$corner.log; done
