# Worst setup paths of the top at one corner, each split into clock, cell and wire delay
# The top's netlist and parasitics from flat timing, with the bank's Liberty view.

proc fail { message } {
  puts "error $message"
  exit 1
}

proc ps { value } {
  return [format %.1f [sta::time_sta_ui $value]]
}

foreach input [concat $::env(PATHS_LIB_FILES) $::env(PATHS_SDC) $::env(PATHS_NETLIST) $::env(PATHS_SPEF)] {
  if { ![file isfile $input] } {
    fail "missing $input"
  }
}
foreach lib $::env(PATHS_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design mpls_lookup
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# Stage of a register: its instance name up to the first dot, or the port
proc stage { pin } {
  set name [get_full_name $pin]
  if { [llength [get_ports -quiet $name]] } {
    return "port"
  }
  return [lindex [split $name .] 0]
}

set count $::env(PATHS_COUNT)
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if { [llength $paths] == 0 } {
  fail "no setup paths"
}
puts [format "%-4s %7s %7s %7s %7s %7s %7s %3s  %-14s %-14s %-28s %s" rank slack launch capture cells wires \
  largest levels from to "largest cell" "startpoint -> endpoint"]
set rank 0
foreach path_end $paths {
  incr rank
  set points [$path_end points]
  set cells 0.0
  set wires 0.0
  set largest 0.0
  set largest_cell ""
  set levels 0
  set previous ""
  foreach point $points {
    set pin [$point pin]
    set arrival [$point arrival]
    if { $previous ne "" } {
      set delay [expr {$arrival - $previous}]
      if { ![$pin is_top_level_port] && [$pin is_driver] } {
        set cells [expr {$cells + $delay}]
        incr levels
        if { $delay > $largest } {
          set largest $delay
          set largest_cell [get_property [get_cells -of_objects [get_pins [get_full_name $pin]]] ref_name]
        }
      } else {
        set wires [expr {$wires + $delay}]
      }
    }
    set previous $arrival
  }
  set start [[lindex $points 0] pin]
  set end [[lindex $points end] pin]
  puts [format "%-4d %7s %7s %7s %7s %7s %7s %3d  %-14s %-14s %-28s %s -> %s" $rank [ps [$path_end slack]] \
    [ps [$path_end source_clk_latency]] [ps [$path_end target_clk_delay]] [ps $cells] [ps $wires] \
    [ps $largest] $levels [stage $start] [stage $end] $largest_cell [get_full_name $start] [get_full_name $end]]
}

# Classify stage: the header register through the classify logic into the stage register
set header [get_cells -quiet u_header.header*]
set stage [get_cells -quiet u_header.stage*]
if { [llength $header] == 0 || [llength $stage] == 0 } {
  fail "no header or stage registers"
}
set classify [find_timing_paths -path_delay max -from $header -to $stage -group_path_count 1]
if { [llength $classify] == 0 } {
  fail "no path from the header register to the stage register"
}
set path_end [lindex $classify 0]
puts [format "classify stage worst setup %s ps, %s -> %s" [ps [$path_end slack]] \
  [get_full_name [[lindex [$path_end points] 0] pin]] [get_full_name [[lindex [$path_end points] end] pin]]]
