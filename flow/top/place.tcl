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
# middle cycle balance. Regions in the middle band hold each stage at about
# 70% (first) and 30% (second) of the height.
set first [get_cells -of_objects \
  [get_fanout -flat -endpoints_only -from [get_ports {pkt_in_valid pkt_in_data[*]}]]]
set second [get_cells -of_objects \
  [get_fanin -flat -startpoints_only -to [get_ports {pkt_out_valid pkt_out_data[*]}]]]
foreach {name cells height} [list through_bus_first $first 0.7 through_bus_second $second 0.3] {
  set y [expr {$height * $die_height}]
  guide $name $cells $band_west [expr {$y - 6}] $band_east [expr {$y + 6}]
}

# Header admission
# rst_n reaches hdr_ready through one gate in the same cycle, which leaves
# 189 ps inside the block. The admission registers count issue-queue pops
# and returned credits, which pull them to the middle of the spine, so the
# gates between them and hdr_ready are held beside the pins on the north
# edge. The registers stay free, since their own inputs come from afar.
set admission {}
foreach cell [get_fanin -flat -only_cells -to [get_ports hdr_ready]] {
  set inst [$block findInst [get_full_name $cell]]
  if { $inst ne "NULL" && ![[$inst getMaster] isSequential] } {
    lappend admission $cell
  }
}
set x [expr {$die_width / 2}]
guide admission $admission [expr {$x - 10}] [expr {$die_height - 12}] [expr {$x + 10}] [expr {$die_height - 2}]

# Result and statistics queues
# The queues' ready inputs and valid and data outputs have less than half a
# cycle inside, while the entries are written from the resolver a whole
# cycle ahead of the read. Left free, the entries pull each queue to the
# middle of the spine, so the queues are held along the south edge, as the
# plan puts them.
set queues [get_cells {u_result_queue.* u_stat_queue.*}]
guide output_queues $queues $spine_west 1.08 $spine_east 60.0
