# Layout settings of the 120 MHz speed grade: the respin's, with the read-data registers at their
# SRAM pins and the repair margin of the shorter core period
include $(dir $(lastword $(MAKEFILE_LIST)))config_respin.mk

# Read-data registers beside their SRAM output pins, ahead of the scan chains
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/capture_place.tcl

# The canceller to kurtosis path and the SRAM reads are the longest at 8.333 ns. Repair aims at
# 0.2 ns in hand for the change from estimated to extracted wires.
export SETUP_SLACK_MARGIN = 0.2

# Sign-off read the west pass-through input pt_in_data[1] 0.048 ns worse at slow than the timing
# ECO did (-0.016 against +0.032 ns), on the wires that the ECO had routed. The ECO keeps
# 0.08 ns of hold in hand.
export ECO_HOLD_MARGIN = 0.08

# The slow functional timing view gives clk_core a minimum period of 8.333 ns less the worst setup
# slack that the ECO reads. The ECO keeps 0.12 ns of setup in hand, so that the minimum period
# stays clear of 8.25 ns, the short end of the speed grade's clock range.
export ECO_SETUP_MARGIN = 0.12
