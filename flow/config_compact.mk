# Layout settings of the compact outline: the respin's, in a die of 3.0 mm2 at most
include $(dir $(lastword $(MAKEFILE_LIST)))config_respin.mk

# Outline: 4,834 sites by 341 rows, the largest die of 1.8:1 under 3.0 mm2, with revision C's margin
# of 16 sites and 2 rows round the core. Revision C's cells and macros fill 65.7% of this core at the
# floorplan (see the plan's section on the compact outline).
export DIE_AREA = 0 0 2320.32 1288.98
export CORE_AREA = 7.68 7.56 2312.64 1281.42
export CORE_UTILIZATION_TARGET = 0.66
export CORE_UTILIZATION_MARGIN = 0.02

# The south row is split after the constant macro. The two others go flush east, and the 88.6 um
# between the parts takes the ring, scan and reset pins.
export MACRO_SOUTH_SPLIT_AFTER = u_const_ram

# u_dump_ram is flush with the east core edge, so the stream and clk_fmt share the band's span of
# the east edge, south of the pass-through.
export STREAM_PINS_IN_BAND = 1

# The timing ECO extracts with the technology LEF's via resistance, ten times the platform's RC
# settings, as sign-off does. On the speed grade's database the platform's values read the clk_fmt
# trunk about 0.05 ns early, and the west inputs' hold that much better than sign-off.
export ECO_CUT_RESISTANCE = lef

# Leaf clusters of the clock trees may span 400 um. At the builder's own bound the sequencer's and
# input stage's ungated registers, spread over about 330 by 260 um in the denser band, fell into
# 107 leaves of three or four, and clk_core took 440 leaf buffers against revision C's 392. With
# this bound it takes 331, and the workload drew 58.50 mW against 59.01 mW.
export CTS_CLUSTER_DIAMETER = 400
