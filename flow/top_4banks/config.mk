# Four-bank derivative: the eight-bank top's settings and scripts
# The scripts take the number of bank pairs from the netlist (flow/top/geometry.tcl), so the
# derivative differs from the top in its outline, in the pins that it lacks, and in the places of
# the through-bus stages below.
DERIVATIVE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export DESIGN_DIR := $(abspath $(DERIVATIVE_DIR)/../top)
include $(DESIGN_DIR)/config.mk

# Through-bus stages at 40% and 20% of the height (flow/top/place.tcl)
# Hold at FF on the bus inputs needs about as much delay as the 225 um from the north pins to the
# first stage gives at eight banks. With the eight-bank shares, 70% and 30%, the first stage stood
# 112 um from its pins, and the north band filled with the bus's input and hold buffers beside
# the issue queue's: sign-off read a static drop of 1.89% on VDD there against 1.7% (layout
# top4-a). With the first stage 225 um from its pins it read 1.41% (layout top4-b).
export THROUGH_BUS_FIRST = 0.4
export THROUGH_BUS_SECOND = 0.2
