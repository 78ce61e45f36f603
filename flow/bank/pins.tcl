# Ports in the middle of the west edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc ports_named {block prefixes} {
  set found {}
  foreach prefix $prefixes {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $prefix} {
        lappend bits [list 0 $name]
      } elseif {[string match "$prefix\\\[*\\\]" $name]} {
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend bits [list $bit $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

# Requests and write data go above the middle, responses below, the clock at the middle
set requests [ports_named $block {rst_n scan_en scan_in req_valid req_op req_bucket req_way req_key req_wdata}]
set responses [ports_named $block {rsp_valid rsp_hit rsp_way rsp_err rsp_data scan_out}]
set signal_ports [expr {[llength $requests] + [llength $responses] + 1}]
set all_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^(VDD|VSS)$}]]
if {$signal_ports != $all_ports} {
  utl::error FLW 802 "The pin groups hold $signal_ports of $all_ports signal ports."
}

# Supply straps on M6 that reach the west edge
set length [expr {round(0.2 * $dbu)}]
set clearance [expr {round(0.1 * $dbu)}]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin] + $length} {
        lappend straps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
}

# Slots on M4 and M6 tracks
# Each group alternates between the layers, one pin every 0.384 um on each (8 M4 or 6 M6 tracks).
# An M6 slot under a supply strap moves on to the next free one.
proc slots {count start direction dbu die straps} {
  set tracks [dict create M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}]
  set pitch [expr {round(0.384 * $dbu)}]
  set next [dict create M4 $start M6 [expr {$start + $direction * $pitch / 2}]]
  set found {}
  for {set index 0} {$index < $count} {incr index} {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    lassign [dict get $tracks $layer] offset step width
    set offset [expr {round($offset * $dbu)}]
    set step [expr {round($step * $dbu)}]
    set y [dict get $next $layer]
    while 1 {
      set track [expr {$direction > 0 ? ceil(double($y - $offset) / $step) : floor(double($y - $offset) / $step)}]
      set y [expr {$offset + int($track) * $step}]
      set blocked 0
      foreach strap $straps {
        if {$layer eq "M6" && $y >= [lindex $strap 0] && $y <= [lindex $strap 1]} { set blocked 1 }
      }
      if {!$blocked} break
      set y [expr {$y + $direction * $step}]
    }
    dict set next $layer [expr {$y + $direction * $pitch}]
    lappend found [list $layer [expr {double($y) / $dbu}] $width]
  }
  return $found
}

proc place_group {names slots x length} {
  foreach name $names slot $slots {
    lassign $slot layer y width
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $length $width] \
      -force_to_die_boundary
  }
}

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set pitch [expr {round(0.384 * $dbu)}]
set x [expr {double([$die xMin]) / $dbu + 0.1}]
place_group clk [slots 1 $middle 1 $dbu $die $straps] $x 0.2
place_group $requests [slots [llength $requests] [expr {$middle + $pitch}] 1 $dbu $die $straps] $x 0.2
place_group $responses [slots [llength $responses] [expr {$middle - $pitch}] -1 $dbu $die $straps] $x 0.2
