# Channel regions released after the first global placement
# A region keeps every cell outside its group out of the channel, so the compare and select logic
# that reads the ways had to stand in the gaps between the SRAM rows and in the port band. The 480
# corrected-word nets of the first channel then crossed the first SRAM column at the middle, where
# only M6 runs across, and global routing overflowed there by 298 tracks. Once the way logic has
# its places, the regions go, and a second pass lets the select logic move into the channels.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
