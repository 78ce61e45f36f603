# Placed timing of the top at the slow corner, with ideal clocks and the bank's view
foreach lib $::env(TIMING_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

# Cells and area of the spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts [dict create cells 0 taps 0 scan_flops 0 clock_gates 0 buffers 0 L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    if { [string match fakeram* $name] } {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  if { [string match TAPCELL* $name] } {
    dict incr counts taps
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if { [string match SDFH* $name] } { dict incr counts scan_flops }
  if { [string match ICG* $name] } { dict incr counts clock_gates }
  if { [string match BUF* $name] } { dict incr counts buffers }
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> threshold] } { dict incr counts $threshold }
}
set cells [dict get $counts cells]
puts [format "cells %d (scan flops %d, clock gates %d, buffers %d, taps %d)" $cells \
  [dict get $counts scan_flops] [dict get $counts clock_gates] [dict get $counts buffers] \
  [dict get $counts taps]]
puts [format "thresholds LVT %.1f%% RVT %.1f%% SLVT %.1f%%" \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
puts [format "area cells and taps %.1f um2, context maps %.1f um2, spine %.1f um2 (%.2f x %.2f um)" \
  $cell_area $macro_area $core_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "utilization %.1f%% of the spine" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Slack
puts "wns [format %.1f [sta::worst_slack -max]] ps"
puts "tns [format %.1f [sta::total_negative_slack -max]] ps"
puts "hold wns [format %.1f [sta::worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 200 -format end
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
