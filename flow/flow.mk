# Block flow: synthesis, floorplan, placement and the equivalence check of the placed netlist
include tools/flow.mk

BLOCK = mollymawk
BUILD = build/$(BLOCK)
design_list = $(if $(wildcard design.json),$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['$(1)'] or []))"))
RTL_FILES ?= $(call design_list,files)
RTL_INCLUDES ?= $(call design_list,inc)
FUNC_SDC ?= constraints/mollymawk_func.sdc
RESULTS = $(BUILD)/results/ihp-sg13g2/$(BLOCK)/base

# Stock flow with the project's settings and hooks. The full paths of the synthesis results go to -o,
# so that the stock flow never synthesizes itself.
FLOW_CONFIG ?= flow/config.mk
# The stock flow's stage targets do not depend on each other, so a call that names several runs
# them one after the other (-j1), also under make -j.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(BUILD)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_THREADS) FUNC_SDC=$(abspath $(FUNC_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(BUILD)/synth/$(BLOCK).v) \
  -o $(abspath $(RESULTS)/1_2_yosys.v) -o $(abspath $(RESULTS)/1_2_yosys.sdc)

FLOW_SETTINGS = $(sort flow/config.mk $(FLOW_CONFIG))
FLOORPLAN_SCRIPTS = $(FLOW_SETTINGS) flow/checks.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/pins.tcl flow/tapcell.tcl flow/make_tracks.tcl flow/fastroute.tcl flow/pdn.tcl flow/check_grid.tcl
PLACE_SCRIPTS = $(FLOW_SETTINGS) flow/checks.tcl flow/scan_stitch.tcl flow/spares.tcl flow/check_place.tcl

.PHONY: synth floorplan place equivalence check_floorplan

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

$(BUILD)/synth/$(BLOCK).v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	@test -n "$(RTL_FILES)" || { echo "No RTL: design.json lists no files"; exit 1; }
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	RTL_INCLUDES="$(RTL_INCLUDES)" $(call synthesize,$(BUILD)/synth,$(FUNC_SDC),$(RTL_FILES)) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(BUILD)/synth/synth.log

$(RESULTS)/1_synth.odb: $(BUILD)/synth/$(BLOCK).v
	mkdir -p $(RESULTS)
	cp $< $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) do-place

# Floorplan and scan targets, on the floorplan and on the placed design
check_floorplan: $(RESULTS)/3_place.odb
	LAYOUT_DB=$(RESULTS)/2_floorplan.odb CHECK_STAGE=floorplan CHECK_SETTINGS=$(FLOW_CONFIG) $(call pnr_script,scripts/check_floorplan.tcl)
	LAYOUT_DB=$(RESULTS)/3_place.odb CHECK_STAGE=place CHECK_SETTINGS=$(FLOW_CONFIG) $(call pnr_script,scripts/check_floorplan.tcl)

# Global-routing usage by layer over the band, on the global-routed database (a query, not a check)
.PHONY: routing-usage
routing-usage: $(RESULTS)/5_1_grt.odb
	adjustments="$$($(ORFS) print-ROUTE_LAYER_ADJUSTMENTS | sed -n 's/^ROUTE_LAYER_ADJUSTMENTS: //p')"; \
	  LAYOUT_DB=$< ROUTE_LAYER_ADJUSTMENTS="$$adjustments" $(call pnr_script,scripts/routing_usage.tcl) \
	  > $(BUILD)/routing_usage.log 2>&1 || { tail -20 $(BUILD)/routing_usage.log; exit 1; }
	sed -n '/^Band:/,$$p' $(BUILD)/routing_usage.log

# The placed netlist against the RTL, in functional mode
EQUIV = $(BUILD)/equivalence
equivalence: $(RESULTS)/3_place.odb
	rm -rf $(EQUIV) && mkdir -p $(EQUIV)/in
	$(call reference,$(BLOCK),$(EQUIV)/in/reference.v,$(RTL_FILES)) > $(EQUIV)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV)/reference.log; exit 1; }
	LAYOUT_DB=$(RESULTS)/3_place.odb NETLIST_OUT=$(EQUIV)/in/layout.v $(call pnr_script,flow/write_netlist.tcl) \
	  > $(EQUIV)/netlist.log 2>&1 || { tail -20 $(EQUIV)/netlist.log; exit 1; }
	cp -r $(BUILD)/synth/stages $(EQUIV)/in/stages
	$(call equivalence,$(EQUIV),$(BLOCK))

# Picture of the placed layout, for the records
runs/mollymawk_place.png: $(RESULTS)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/3_place.def PICTURE=$@ openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture.log; exit 1; }
.PHONY: picture
picture: runs/mollymawk_place.png runs/mollymawk_final.png runs/mollymawk_spares.png

# Layout after placement: clock trees, routing and the final views. Each target starts from the
# saved result of the stage before it.
$(RESULTS)/3_place.odb: flow/global_place.tcl tools/layout_settings.tcl
SHIFT_SDC = constraints/mollymawk_shift.sdc
CTS_SCRIPTS = $(FLOW_SETTINGS) flow/clock_tree.tcl flow/post_cts.tcl flow/modes.tcl $(FUNC_SDC) $(SHIFT_SDC)
GRT_SCRIPTS = $(FLOW_SETTINGS) flow/global_route.tcl flow/post_global_route.tcl flow/modes.tcl $(FUNC_SDC) $(SHIFT_SDC)
ROUTE_SCRIPTS = $(FLOW_SETTINGS) flow/decap.tcl flow/post_detail_route.tcl flow/post_fill.tcl
FINAL = $(BUILD)/final

# grt stops at global routing, where changes are judged before the long detailed route.
.PHONY: cts grt route final layout
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(FINAL)/$(BLOCK).gds
layout: final

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(GRT_SCRIPTS)
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

# Timing ECO on the finished database, in both modes at every corner. Its result goes on as the
# filled database of a flow variant of its own, which the stock flow reports and streams out.
# The kit characterizes the SRAMs' fast view at -55 C.
ECO_VARIANT ?= eco
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/$(BLOCK)/$(ECO_VARIANT)
ECO_LOG = $(BUILD)/logs/ihp-sg13g2/$(BLOCK)/$(ECO_VARIANT)/6_0_eco.log
ECO_WORK = $(BUILD)/objects/ihp-sg13g2/$(BLOCK)/$(ECO_VARIANT)/eco
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
eco_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach macro,RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(SRAM_VIEWS)/$(macro)_$(subst m40C,m55C,$(1)).lib)

.PHONY: eco
eco: $(ECO_RESULTS)/6_1_fill.odb

ECO_SETTINGS = DECAP_TARGET_PF DECAP_CELLS DECAP_CLOCK_RADIUS DECAP_BIN DECAP_DENSE_SHARE ECO_SETUP_MARGIN ECO_HOLD_MARGIN

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb flow/eco.tcl flow/decap.tcl flow/modes.tcl flow/cut_resistance.tcl \
  $(LAYOUT_TOOL_CHECKS) $(FUNC_SDC) $(SHIFT_SDC)
	rm -f $@ && mkdir -p $(dir $@) $(dir $(ECO_LOG)) $(ECO_WORK)
	for name in $(ECO_SETTINGS); do \
	  value="$$($(ORFS) print-$$name | sed -n "s/^$$name: //p")"; \
	  test -n "$$value" || { echo "No setting $$name in flow/config.mk"; exit 1; }; \
	  export $$name="$$value"; \
	done; \
	barred="$$($(ORFS) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')"; \
	  cuts="$$($(ORFS) print-ECO_CUT_RESISTANCE | sed -n 's/^ECO_CUT_RESISTANCE: //p')"; \
	  ECO_CUT_RESISTANCE="$$cuts" TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef ECO_FROM=$< ECO_OUT=$@ ECO_WORK=$(ECO_WORK) DONT_USE_CELLS="$$barred" RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) CORNERS="slow typ fast" \
	  SLOW_LIB_FILES="$(call eco_libs,slow_1p08V_125C)" TYP_LIB_FILES="$(call eco_libs,typ_1p20V_25C)" \
	  FAST_LIB_FILES="$(call eco_libs,fast_1p32V_m40C)" \
	  $(call pnr_layout_script,flow/eco.tcl) > $(ECO_LOG) 2>&1; status=$$?; \
	  $(call judge,$(ECO_LOG),^ECO timing as routed,^eco: pass)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

# Final database, DEF and GDS with the SRAM layouts merged, under the names that sign-off reads
$(FINAL)/$(BLOCK).gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	mkdir -p $(FINAL)
	cp $(ECO_RESULTS)/6_final.gds $(FINAL)/$(BLOCK).gds
	cp $(ECO_RESULTS)/6_final.odb $(FINAL)/$(BLOCK).odb
	cp $(ECO_RESULTS)/6_final.def $(FINAL)/$(BLOCK).def
$(FINAL)/$(BLOCK).odb $(FINAL)/$(BLOCK).def: $(FINAL)/$(BLOCK).gds ;

# Feed points of the sign-off's drop analysis, from the routed grid of revision D at 100 MHz. Every
# layout in revision C's boundary has the same grid, 1.1's and the speed grade's among them.
signoff/power_sources.toml: build/revd/final/$(BLOCK).odb scripts/power_sources.tcl
	LAYOUT_DB=$< SOURCES=$@ $(call pnr_script,scripts/power_sources.tcl)

# Picture of where the decap and spare cells lie in the routed layout
PYTHON_EXE ?= python3
SRAM_LEFS = $(foreach macro,RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
runs/mollymawk_spares.png: $(FINAL)/$(BLOCK).def scripts/picture_spares.py
	$(PYTHON_EXE) scripts/picture_spares.py $< $@ $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

# Picture of the routed layout
runs/mollymawk_final.png: $(FINAL)/$(BLOCK).gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL)/$(BLOCK).def PICTURE=$@ openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture_final.log 2>&1 \
	  || { tail -20 $(BUILD)/picture_final.log; exit 1; }
