# Clock wires
# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to M6, and M5 has 19.
set_wire_rc -clock -layer M5

# Way SRAMs
# They stay sinks of the tree, which gives each SRAM a leaf of its own beside the register leaves.
# Taken off the clock and hung on the tree two levels above their nearest leaf instead, they missed
# hold at the fast corner by up to 12 ps, against 3 ps as sinks.
