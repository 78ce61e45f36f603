# Placement guides: through-bus stages, header admission and output queues
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

proc guide { name cells x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if { $inst ne "NULL" } {
      $group addInst $inst
      incr count
    }
  }
  utl::info FLW 901 [format "%s: %d cells in (%.1f %.1f) (%.1f %.1f)" $name $count $x1 $y1 $x2 $y2]
}

# Through-bus stages
# The bus is equally long wherever its two register stages stand, so the
# placer has nothing that pulls them to where the port budgets and the
# middle cycle balance. Regions in the middle band hold each stage at a
# share of the height: 70% (first) and 30% (second) at eight banks, and
# what the derivative's settings give.
set first [get_cells -of_objects \
  [get_fanout -flat -endpoints_only -from [get_ports {pkt_in_valid pkt_in_data[*]}]]]
set second [get_cells -of_objects \
  [get_fanin -flat -startpoints_only -to [get_ports {pkt_out_valid pkt_out_data[*]}]]]
set first_height [expr {[info exists ::env(THROUGH_BUS_FIRST)] ? $::env(THROUGH_BUS_FIRST) : 0.7}]
set second_height [expr {[info exists ::env(THROUGH_BUS_SECOND)] ? $::env(THROUGH_BUS_SECOND) : 0.3}]
foreach {name cells height} [list through_bus_first $first $first_height through_bus_second $second $second_height] {
  set y [expr {$height * $die_height}]
  guide $name $cells $band_west [expr {$y - 6}] $band_east [expr {$y + 6}]
}

# Header admission and spine reset at the north edge
# The admission registers take hdr_valid with 330 ps gone outside and
# drive hdr_ready with 330 ps left outside, and the spine's reset register
# and rst_n reach hdr_ready through one gate. Left free, the registers
# settle 200 um south, pulled by the issue pops and the freed credits, and
# the header port pays for that wire twice. The freed-credit registers
# take the whole cycle from the south queues, and the issue pop comes from
# mid-spine, so these are the paths that can carry the distance. The spine
# reset's tree reaches the south queues within the cycle from there.
set admission [get_cells {u_admission.* u_spine_reset.*}]
foreach cell [get_fanin -flat -only_cells -to [get_ports hdr_ready]] {
  set inst [$block findInst [get_full_name $cell]]
  if { $inst ne "NULL" && ![[$inst getMaster] isSequential] } {
    lappend admission $cell
  }
}
set x [expr {$die_width / 2}]
guide admission $admission [expr {$x - 15}] [expr {$die_height - 14}] [expr {$x + 15}] [expr {$die_height - 2}]

# Bank port registers and pair resets at each pair's height
# The request and response registers have a whole cycle to the issue
# stage and the gather stage in mid-spine, but only the 330 ps that the
# bank leaves to its pins. Free, the placer strings them out towards the
# middle (the south pair's over 330 um), which costs the bank side its
# wire and leaves the tree no compact group to tap beside each bank. Each
# bank's registers are held in a strip of its logic column along its port
# pins, and each pair's reset register mid-spine at the height of the
# pairs' rst_n pins. A region keeps every other cell out, so the strips
# stand a lane back from the bank's edge, where the buffers of the shared
# write data, the reset and the scan nets can still sit at the pins.
set bank_master [[ord::get_db] findMaster mpls_bank]
set pins_low $bank_height
set pins_high 0.0
foreach mterm [$bank_master getMTerms] {
  if { [$mterm getSigType] ne "SIGNAL" } {
    continue
  }
  set box [$mterm getBBox]
  set pins_low [expr {min($pins_low, [$box yMin] / double($dbu))}]
  set pins_high [expr {max($pins_high, [$box yMax] / double($dbu))}]
}
set reset_y [expr {[[[$bank_master findMTerm rst_n] getBBox] yMin] / double($dbu)}]
set lane 6.0
set strip 14.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "mpls_bank" } {
    continue
  }
  regexp {^bank\D*([0-9]+)} [$inst getName] -> index
  set y [expr {[[$inst getBBox] yMin] / double($dbu)}]
  if { $index % 2 == 0 } {
    set west [expr {$spine_west + $lane}]
  } else {
    set west [expr {$spine_east - $lane - $strip}]
  }
  guide bank_port$index [get_cells "bank\\\[$index\\\].u_port.*"] $west [expr {$y + $pins_low - 4}] \
    [expr {$west + $strip}] [expr {$y + $pins_high + 4}]
  if { $index % 2 == 0 } {
    set pair [expr {$index / 2}]
    guide pair_reset$pair [get_cells "bank_pair\\\[$pair\\\].u_pair_reset.*"] \
      [expr {$die_width / 2 - 4}] [expr {$y + $reset_y - 3}] [expr {$die_width / 2 + 4}] [expr {$y + $reset_y + 3}]
  }
}

# Result and statistics queues
# The queues' ready inputs and valid and data outputs have less than half a
# cycle inside, while the entries are written from the resolver a whole
# cycle ahead of the read. Left free, the entries pull each queue to the
# middle of the spine, so the queues are held along the south edge, as the
# plan puts them.
set queues [get_cells {u_result_queue.* u_stat_queue.*}]
guide output_queues $queues $spine_west 1.08 $spine_east 60.0
