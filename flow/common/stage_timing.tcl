# Timing of a saved stage at the slow and fast corners, with the clock tree
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -$::env(PARASITICS)
}

# Cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts [dict create cells 0 taps 0 fill 0 clock_buffers 0 L 0 R 0 SL 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts fill
  } else {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match clkbuf* [$inst getName]]} { dict incr counts clock_buffers }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> threshold]} { dict incr counts $threshold }
  }
}
set cells [dict get $counts cells]
puts [format "cells %d (clock buffers %d, taps %d, fill %d)" $cells [dict get $counts clock_buffers] \
  [dict get $counts taps] [dict get $counts fill]]
puts [format "thresholds LVT %.1f%% RVT %.1f%% SLVT %.1f%%" [expr {100.0 * [dict get $counts L] / $cells}] \
  [expr {100.0 * [dict get $counts R] / $cells}] [expr {100.0 * [dict get $counts SL] / $cells}]]
puts [format "utilization %.1f%% (cells %.1f, taps %.1f, macros %.1f of %.1f um2)" \
  [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}] \
  [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] $core_area]

# Slack at each corner
foreach corner {slow fast} {
  puts [format "%s setup wns %.1f tns %.1f ps, hold wns %.1f tns %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# Clock arrival at the registers and at the ports' registers
proc late_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  return [expr {($early + $late) / 2}]
}
set port_registers {}
set ports [get_ports -filter "direction != inout" *]
set ports [lsearch -all -inline -not -regexp [lmap port $ports { get_full_name $port }] {^(clk|scan_en)$}]
foreach pin [concat [get_fanout -flat -endpoints_only -from [get_ports $ports]] \
    [get_fanin -flat -startpoints_only -to [get_ports $ports]]] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_sequential]} { dict set port_registers [get_full_name $cell] 1 }
}
foreach corner {slow fast} {
  set registers {}
  set macros {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set time [late_arrival $pin $corner]
    if {$time eq ""} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[[[$block findInst $name] getMaster] isBlock]} {
      lappend macros $time
    } else {
      dict set registers $name $time
    }
  }
  set times [dict values $registers]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread 0.0
  dict for {name time} $registers {
    if {[dict exists $port_registers $name]} { set spread [expr {max($spread, abs($time - $mean))}] }
  }
  puts [format "%s clock latency mean %.1f min %.1f max %.1f ps, port registers within %.1f ps of the mean (%d)" \
    $corner $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $spread [dict size $port_registers]]
  if {[llength $macros]} {
    puts [format "%s clock at the SRAMs %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
}
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}

# Worst paths and limits
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
