# Channel regions released
# The regions have held each way's logic in the channel that its SRAM faces. The clock tree and the
# hold buffers join no group, and a region keeps every cell outside its group out of the channel:
# with the regions standing, the leaf buffers of the gated way registers landed in the gap between
# the SRAM rows, 60 um from their flops, at clock slews of 150 ps. Legalization leaves the way
# cells where placement put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Clock wires
# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to M6, and M5 has 19.
set_wire_rc -clock -layer M5

# Way SRAMs
# They stay sinks of the tree, which gives each SRAM a leaf of its own beside the register leaves.
# Taken off the clock and hung on the tree two levels above their nearest leaf instead, they missed
# hold at the fast corner by up to 12 ps, against 3 ps as sinks.
