# Placement guides for the through-bus stages
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# The bus is equally long wherever its two register stages stand, so the
# placer has nothing that pulls them to where the port budgets and the
# middle cycle balance. A region in the middle band holds each stage at
# about 70% (first) and 30% (second) of the height.
set first [get_cells -of_objects \
  [get_fanout -flat -endpoints_only -from [get_ports {pkt_in_valid pkt_in_data[*]}]]]
set second [get_cells -of_objects \
  [get_fanin -flat -startpoints_only -to [get_ports {pkt_out_valid pkt_out_data[*]}]]]

foreach {name cells height} [list through_bus_first $first 0.7 through_bus_second $second 0.3] {
  set region [odb::dbRegion_create $block $name]
  set y [expr {$height * $die_height}]
  odb::dbBox_create $region [expr {round($band_west * $dbu)}] [expr {round(($y - 6) * $dbu)}] \
    [expr {round($band_east * $dbu)}] [expr {round(($y + 6) * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [$block findInst [get_full_name $cell]]
  }
  utl::info FLW 901 "$name: [llength $cells] cells at [format %.0f $y] um"
}
