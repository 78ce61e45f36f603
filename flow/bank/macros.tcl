# Way SRAMs in four columns of two
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend ways [list [$inst getName] $inst]
  }
}
if {[llength $ways] != 8} {
  utl::error FLW 801 "Expected 8 way SRAMs, found [llength $ways]."
}
set ways [lmap way [lsort -dictionary -index 0 $ways] { lindex $way 1 }]

set master [[lindex $ways 0] getMaster]
set sram_width [$master getWidth]
set sram_height [$master getHeight]

# Columns from the west edge
# The port band keeps the plan's 16 um, which leaves rows of 14 um beside the halo, and the two
# channels share the rest. Columns 2 and 3 stand back to back, and column 4 is flush with the
# east edge, so no short rows are left beside an SRAM.
set site [expr {round(0.054 * $dbu)}]
set port_band [expr {round(16.0 * $dbu)}]
set channel [expr {$site * (([$core dx] - 4 * $sram_width - $port_band) / 2 / $site)}]
if {$channel < round(18.0 * $dbu)} {
  utl::error FLW 803 "Channels of [expr {double($channel) / $dbu}] um leave rows under 14 um."
}
set column_x [list \
  [expr {[$core xMin] + $port_band}] \
  [expr {[$core xMin] + $port_band + $sram_width + $channel}] \
  [expr {[$core xMin] + $port_band + 2 * $sram_width + $channel}] \
  [expr {[$core xMax] - $sram_width}]]
set column_orient {MY R0 MY R0}

# Rows flush with the bottom and top edges
set row_y [list [$core yMin] [expr {[$core yMax] - $sram_height}]]

# Ways 0 to 3 face the first channel, 4 to 7 the second
foreach inst $ways index {0 1 2 3 4 5 6 7} {
  set column [expr {$index / 2}]
  set x [expr {double([lindex $column_x $column]) / $dbu}]
  set y [expr {double([lindex $row_y [expr {$index % 2}]]) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [lindex $column_orient $column]
  $inst setPlacementStatus FIRM
  puts [format "way %d: %s at (%.3f, %.3f) %s" $index [$inst getName] $x $y [lindex $column_orient $column]]
}

# Way logic in its channel
# Each way's cells are held in the channel that its SRAM faces, so that the correction stays beside
# the SRAM and only the corrected words travel to the port band. Synthesis keeps the way module, so
# all of its cells carry the name of the SRAM's way instance. The regions hold for the first global
# placement only (channels_release.tcl).
foreach side {0 1} {
  set x0 [expr {[lindex $column_x [expr {2 * $side}]] + $sram_width}]
  set x1 [lindex $column_x [expr {2 * $side + 1}]]
  set region [odb::dbRegion_create $block channel_$side]
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  $region setRegionType INCLUSIVE
  set group($side) [odb::dbGroup_create $region channel_$side]
}
set owners {}
foreach inst $ways index {0 1 2 3 4 5 6 7} {
  lappend owners [join [lrange [split [$inst getName] .] 0 end-2] .]. [expr {$index / 4}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach {prefix side} $owners {
    if {[string first $prefix [$inst getName]] == 0} {
      $group($side) addInst $inst
      break
    }
  }
}
foreach side {0 1} {
  puts "channel $side: [llength [$group($side) getInsts]] cells"
}
