# Hand-off views of the routed block
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift

HANDOFF_VIEWS = $(foreach suffix,.gds .def .odb .lef .v _pins.csv _spares.csv _func.sdc _shift.sdc _hold_buffers.rpt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).lib)), \
  $(HANDOFF)/$(BLOCK)$(suffix))

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) flow/handoff_check.tcl flow/handoff_spares_check.tcl
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "Missing or empty: $$view"; missing=1; }; done; test $$missing -eq 0
	@$(spare_settings); LAYOUT_DEF=$(HANDOFF)/$(BLOCK).def SPARE_LIST=$(HANDOFF)/$(BLOCK)_spares.csv FUNC_SDC=$(FUNC_SDC) \
	  LAYOUT_LEFS="$(handoff_lefs)" CORNER_LIBS="$(call corner_libs,slow_1p08V_125C)" \
	  openroad -no_init -threads $(THREADS) -exit flow/handoff_spares_check.tcl > $(HANDOFF_WORK)/check_spares.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/check_spares.log; exit 1; }; \
	  sed -n '/^Spare list:/,$$p' $(HANDOFF_WORK)/check_spares.log
	@for mode in $(HANDOFF_MODES); do \
	  BLOCK=$(BLOCK) HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	    TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef PROBE_NETLIST=$(HANDOFF_WORK)/view_probe_$$mode.v \
	    openroad -no_init -exit flow/handoff_check.tcl > $(HANDOFF_WORK)/check_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/check_$$mode.log; exit 1; }; \
	  sed -n '/^LEF:/,$$p' $(HANDOFF_WORK)/check_$$mode.log; done

# Layout and constraints as built
$(HANDOFF)/$(BLOCK).gds $(HANDOFF)/$(BLOCK).def $(HANDOFF)/$(BLOCK).odb: $(HANDOFF)/$(BLOCK)%: $(FINAL)/$(BLOCK)%
	mkdir -p $(HANDOFF_WORK)
	cp $< $@

$(HANDOFF)/$(BLOCK)_func.sdc: $(FUNC_SDC)
	mkdir -p $(HANDOFF_WORK)
	cp $< $@

$(HANDOFF)/$(BLOCK)_shift.sdc: $(SHIFT_SDC)
	mkdir -p $(HANDOFF_WORK)
	cp $< $@

# Hold-buffer report of the routed database, made afresh only when it is older than the database
$(CHECKS)/hold_buffers.log: $(HOLD_DB)
	$(MAKE) --no-print-directory -o $(HOLD_DB) hold_buffers

$(HANDOFF)/$(BLOCK)_hold_buffers.rpt: $(CHECKS)/hold_buffers.log
	mkdir -p $(HANDOFF_WORK)
	grep -q '^pass: hold buffers' $<
	sed -n '/^Hold buffers in/,$$p' $< > $@

# Abstract, netlist and pin order
$(HANDOFF)/$(BLOCK).lef $(HANDOFF)/$(BLOCK).v $(HANDOFF)/$(BLOCK)_pins.csv &: $(FINAL)/$(BLOCK).odb flow/handoff_layout.tcl
	mkdir -p $(HANDOFF_WORK)
	LAYOUT_DB=$< HANDOFF_DIR=$(HANDOFF) $(call pnr_script,flow/handoff_layout.tcl) > $(HANDOFF_WORK)/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }

# Parasitics of each corner, scaled from one nominal extraction
$(HANDOFF_WORK)/$(BLOCK)_nominal.spef: $(FINAL)/$(BLOCK).odb flow/nominal_parasitics.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call extract_nominal,$(HANDOFF_WORK)/parasitics.log)

# Spare-cell list, from the routed database, with the clusters that the flow's settings plan
spare_settings = for name in SPARE_CLUSTERS SPARE_CELLS; do \
  value="$$($(ORFS) print-$$name | sed -n "s/^$$name: //p")"; \
  test -n "$$value" || { echo "No setting $$name in flow/config.mk"; exit 1; }; \
  export $$name="$$value"; done
handoff_lefs = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(HANDOFF_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

$(HANDOFF)/$(BLOCK)_spares.csv: $(FINAL)/$(BLOCK).odb $(FUNC_SDC) flow/config.mk flow/handoff_spares.tcl
	mkdir -p $(HANDOFF_WORK)
	$(spare_settings); LAYOUT_DB=$< FUNC_SDC=$(FUNC_SDC) CORNER_LIBS="$(call corner_libs,slow_1p08V_125C)" SPARE_LIST=$@ \
	  $(call pnr_script,flow/handoff_spares.tcl) > $(HANDOFF_WORK)/spares.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/spares.log; rm -f $@; exit 1; }

$(HANDOFF)/$(BLOCK)_%.spef: $(HANDOFF_WORK)/$(BLOCK)_nominal.spef
	$(call scale_capacitance,$*)

# Timing view of each mode and corner, in a session of its own with only that corner's Liberty
# loaded. The SDC loses its input driver, which the model would otherwise count into every arc from
# an input. The kit characterizes the SRAMs' fast view at -55 C.
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_SRAMS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(SRAM_LIB_DIR)/$(sram)_$(subst m40C,m55C,$(1)).lib)

without_driver = mkdir -p $(HANDOFF_WORK); grep -v '^set_driving_cell' $< > $@; ! grep -q 'set_driving_cell' $@

$(HANDOFF_WORK)/view_func.sdc: $(FUNC_SDC)
	$(without_driver)

$(HANDOFF_WORK)/view_shift.sdc: $(SHIFT_SDC)
	$(without_driver)

# $(call timing_view,MODE), with the corner as the stem
timing_view = LAYOUT_DB=$(FINAL)/$(BLOCK).odb VIEW_MODE=$(1) VIEW_CORNER=$* CORNER_LIBS="$(call corner_libs,$*)" \
  VIEW_SDC=$(HANDOFF_WORK)/view_$(1).sdc CORNER_SPEF=$< VIEW_LIB=$@ $(call pnr_script,flow/handoff_timing.tcl) \
  > $(HANDOFF_WORK)/timing_$(1)_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/timing_$(1)_$*.log; exit 1; }

$(HANDOFF)/$(BLOCK)_func_%.lib: $(HANDOFF)/$(BLOCK)_%.spef $(HANDOFF_WORK)/view_func.sdc $(FINAL)/$(BLOCK).odb flow/handoff_timing.tcl
	$(call timing_view,func)

$(HANDOFF)/$(BLOCK)_shift_%.lib: $(HANDOFF)/$(BLOCK)_%.spef $(HANDOFF_WORK)/view_shift.sdc $(FINAL)/$(BLOCK).odb flow/handoff_timing.tcl
	$(call timing_view,shift)
