# Layout settings of mollymawk for OpenROAD-flow-scripts
export DESIGN_NAME = mollymawk
export DESIGN_NICKNAME = mollymawk
export PLATFORM = ihp-sg13g2

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Inputs
export SDC_FILE = $(FUNC_SDC)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan: the outline frozen with the RTL, macros and pins placed by query. The core was sized
# once from the first full synthesis at 52% utilization and 1.8:1 (see the plan's floorplan section),
# with a margin of 16 sites and 2 rows round it. The floorplan hook reports each netlist's
# utilization in it and stops when it no longer fits.
export DIE_AREA = 0 0 2598.24 1451.52
export CORE_AREA = 7.68 7.56 2590.56 1443.96
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export CORE_UTILIZATION_TARGET = 0.52
export CORE_UTILIZATION_MARGIN = 0.02

# Macro rows, west to east
export MACROS_NORTH = u_weight_ram u_psum_ram u_acc_ram
export MACROS_SOUTH = u_const_ram u_sqsum_ram u_dump_ram
export MACRO_CHANNEL = 60
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
# Least open span at the end of each macro row, for the pins there
export MACRO_END_GAP = 300

# Pins and signal layers
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal4
export IO_PLACER_H = $(PIN_LAYER_HORIZONTAL)
export IO_PLACER_V = $(PIN_LAYER_VERTICAL)
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan
export SCAN_EXCLUDE = u_rst_core.* u_rst_fmt.* u_rst_ring.* u_sequencer.u_rst_fmt_seen.*
export SCAN_CHAINS = 12

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_place.tcl

# Spare cells for fixes in the metal and via layers alone: a cluster beside each unit, on the
# clock that most of its registers take. The kurtosis stage spans the band and gets one in each half.
export PRE_RESIZE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_CLUSTERS = u_chan_input u_separator u_canceller u_kurtosis:west u_kurtosis:east \
  u_integrator u_sequencer u_dump_reader u_ring_node
export SPARE_CELLS = sg13g2_sdfrbpq_1 2 sg13g2_mux2_1 2 sg13g2_nand2_1 4 sg13g2_nor2_1 2 sg13g2_inv_1 2 \
  sg13g2_xor2_1 1 sg13g2_a21oi_1 2 sg13g2_buf_2 1

# Pass-through stages at the west edge, the middle and the east edge of the band
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PASSTHROUGH_REGION_WIDTH = 50

# Clock trees by the project's own script. The stock step only keeps them, and timing is
# repaired in the hook after it, once the constraints are read with the trees built.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -keep_tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SHIFT_SDC = $(abspath $(FLOW_DIR)/../constraints/mollymawk_shift.sdc)
# The Liberty fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
# The target is 0.6 ns, and routing adds up to about 50 ps.
export CTS_MAX_SKEW = 0.5
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_SPACING = 600
export CLOCK_PAD_BUFFER = sg13g2_buf_8
export CLOCK_TAP_STEP = 0.05

# Timing is repaired at both corners in both modes, with 0.1 ns of hold in hand for the change
# from estimated to extracted wires.
export HOLD_SLACK_MARGIN = 0.1
# The timing ECO on extracted wires repairs setup to zero and hold to 0.03 ns past zero.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 0.03
# The kurtosis stage's power of the cancelled bin is the longest path of the block. Repaired to
# zero, it kept 0.67 to 1.11 ns at the slow corner after routing in four builds with the spare and
# decap cells, as placement happened to leave it, so repair works it to 1.2 ns.
export SETUP_SLACK_MARGIN = 1.2

# Routing
# Metal2 carries most of the pin access and Metal3 the pass-through bus, so they keep the most
# room back. With 0.65 on Metal2, three gcell edges stayed over capacity.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.6 Metal3 0.5 Metal4 0.15 Metal5 0.15
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# Decoupling cells after the last repair and before detailed routing, since those placed after
# routing break rule M1.b. The capacitance per cell is estimated from its gate area (see the plan).
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DECAP_TARGET_PF = 1230
export DECAP_CELLS = sg13g2_decap_8 36 sg13g2_decap_4 18
export DECAP_CLOCK_RADIUS = 10
export DECAP_BIN = 50
export DECAP_DENSE_SHARE = 0.2
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl

# Fill cells only in what the decap cells leave
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FILLCELL_TCL = $(FLOW_DIR)/post_fill.tcl
