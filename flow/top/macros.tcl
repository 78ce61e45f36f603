# Banks and context maps
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

proc instances_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Bank pairs from north to south, west bank mirrored, ports facing the spine
# The banks stand outside the core, which holds only the spine's rows, so
# they are placed in the database rather than by place_macro.
set banks [instances_of mpls_bank]
foreach bank $banks {
  set index [lsearch -exact $banks $bank]
  set y [lindex $pair_y [expr {$index / 2}]]
  set inst [$block findInst $bank]
  if { $index % 2 == 0 } {
    $inst setOrient MY
    $inst setLocation 0 [expr {round($y * $dbu)}]
  } else {
    $inst setOrient R0
    $inst setLocation [expr {round($spine_east * $dbu)}] [expr {round($y * $dbu)}]
  }
  $inst setPlacementStatus FIRM
}

# Context maps in the north quarter, two on each side of the middle band
# Their pins face the band, where the hash sits between the four maps. The
# maps stand at the quarter's south edge: their read data and the hash must
# reach the issue queue in the cycle after the 218 ps read, while the header
# register has a whole cycle to bring the address down to them. Copies 0
# and 1 stand west, 2 and 3 east.
set maps [instances_of fakeram7_256x32]
set map_master [[ord::get_db] findMaster fakeram7_256x32]
set map_width [expr {[$map_master getWidth] / double($dbu)}]
set map_height [expr {[$map_master getHeight] / double($dbu)}]
set map_bottom [expr {ceil(0.75 * $die_height / $track_grid) * $track_grid}]
# Stacked flush, the two maps of a side left a seam at their pin edge where the
# router ran an M4 wire too close to both (two spacing faults). They stand 1.152 um
# apart, six M4 tracks.
set map_gap 1.152
foreach map $maps {
  set index [lsearch -exact $maps $map]
  set y [expr {$index % 2 == 0 ? $map_bottom + $map_height + $map_gap : $map_bottom}]
  if { $index < 2 } {
    place_macro -macro_name $map -location [list [expr {$band_west - $map_width}] $y] -orientation MY
  } else {
    place_macro -macro_name $map -location [list $band_east $y] -orientation R0
  }
}
