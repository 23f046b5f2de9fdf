# Layout settings of the respin of revision B: those of 1.1, with clock arrival planned for hold
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Hold repair takes the delay cell with the most delay per area, sg13g2_dlygate4sd3_1, and
# sg13g2_buf_1 for small needs. The two smaller delay gates give less delay per area than either.
export DONT_USE_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1

# clk_core and clk_ring keep the builder's stock choice of buffers. Strong buffers alone built a
# shallower tree, 0.14 ns earlier at every sink, but its clock power was about 1 mW higher.

# clk_fmt taps, against the latest tap at the slow corner. Stage 1 of the pass-through has no pad
# and arrives 0.45 ns before the east and reader taps where the trunk allows, for the west inputs'
# hold. Stage 2 lies between, so that the hops between stages share the offset. The east and
# reader taps take the pads, which leaves their outputs one delay cell each.
export CLOCK_TAP_OFFSETS = west -0.45 middle -0.25 east 0 reader 0

# Hold repair before routing aims at zero. Its estimates of the wires at the ports and the SRAM
# pins are not those of routing, so the ECO on the extracted wires sets the final margin.
export HOLD_SLACK_MARGIN = 0

# Revision D gates the clocks of the sequencer's held ring values, which open only at a capture.
# A spare flip-flop there could not take part in a fix of the sequencer's state, so both of the
# sequencer's spares stay on clk_core. Revision B has no such gates.
export SPARE_CLOCK_GATES_SKIPPED = u_sequencer.u_gate_cfg_held u_sequencer.u_gate_const_held
