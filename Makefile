# Build of the mollymawk block

.PHONY: all
all: place

# Synthesis, floorplan, placement and equivalence
include flow/flow.mk
