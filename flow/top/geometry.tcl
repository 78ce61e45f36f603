# Floorplan figures, derived from the bank's outline

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_master [[ord::get_db] findMaster mpls_bank]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Pairs of banks stacked on each side of the spine
# Four pairs at eight banks, two in the four-bank derivative. Banks stand
# on a 0.192 um grid, the common pitch of M4 and M6, so that their port
# pins land on the top's tracks. Channels come out just over 10 um (limit
# 12), margins just over 5 um.
set bank_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "mpls_bank" } {
    incr bank_count
  }
}
set pairs [expr {($bank_count + 1) / 2}]
set track_grid 0.192
set pair_pitch [expr {ceil(($bank_height + 10.0) / $track_grid) * $track_grid}]
set channel [expr {$pair_pitch - $bank_height}]
set margin [expr {ceil(5.0 / $track_grid) * $track_grid}]
set pair_y {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  lappend pair_y [expr {$margin + ($pairs - 1 - $pair) * $pair_pitch}]
}

# Die in whole rows, as wide as whole sites and M7 tracks (1.728 um), so
# that the core reaches the east bank column
# The eight-bank outline is 1.7 times taller than wide. The derivative
# keeps its width, so that it takes the same column of the chip.
set die_height [expr {2 * $margin + ($pairs - 1) * $pair_pitch + $bank_height}]
set die_height [expr {ceil($die_height / 1.08) * 1.08}]
set top_height [expr {2 * $margin + 3 * $pair_pitch + $bank_height}]
set top_height [expr {ceil($top_height / 1.08) * 1.08}]
set die_width [expr {round($top_height / 1.7 / 1.728) * 1.728}]

# Spine between the bank columns, with the through-bus band in its middle
set spine_west $bank_width
set spine_east [expr {$die_width - $bank_width}]
set band_width 50.0
set band_west [expr {$die_width / 2 - $band_width / 2}]
set band_east [expr {$die_width / 2 + $band_width / 2}]
