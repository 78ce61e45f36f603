# Functional ECO on the routed top: patch, placement, proof, routing of the touched nets, fill
# Run as the flow's "run" step of the eco variant, so that the flow's libraries, corners, layers
# and settings are those of the 1.0 top.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_RECORD) w]

proc record { line } {
  puts $::report $line
  utl::info FLW 970 $line
}

# Global routes of the start, kept up to date through the edits
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Edits
# Nets whose pins change are routed again. A copied gate that takes over a driver keeps the
# driver's place and orientation.
set touched [dict create]
set added {}
set removed {}

proc touch { net } {
  if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
    dict set ::touched [$net getName] 1
  }
}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 971 "ECO: no net $name"
  }
  return $net
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 972 "ECO: no cell $name"
  }
  return $inst
}

proc eco_add_cell { name master_name } {
  if { [$::block findInst $name] ne "NULL" } {
    utl::error FLW 973 "ECO: cell $name exists already"
  }
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 974 "ECO: no master $master_name"
  }
  lappend ::added [odb::dbInst_create $::block $master $name]
}

proc eco_add_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    utl::error FLW 975 "ECO: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_connect { inst_name pin net_name } {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

proc eco_take_driver { inst_name pin net_name old_name } {
  set inst [find_inst $inst_name]
  set old [find_inst $old_name]
  set net [find_net $net_name]
  lassign [$old getLocation] x y
  set orient [$old getOrient]
  foreach iterm [$old getITerms] {
    if { [$iterm isInputSignal] } {
      touch [$iterm getNet]
    }
  }
  lappend ::removed $old_name
  odb::dbInst_destroy $old
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $pin] connect $net
  touch $net
}

proc eco_move_loads { from_name to_name } {
  set from [find_net $from_name]
  set to [find_net $to_name]
  foreach iterm [$from getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $to
    }
  }
  foreach bterm [$from getBTerms] {
    $bterm disconnect
    $bterm connect $to
  }
  touch $from
  touch $to
}

proc eco_remove_cell { name } {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend ::removed $name
  odb::dbInst_destroy $inst
}

source $::env(ECO_PATCH)

# Nets left with neither driver nor load
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# Placement of the new cells
# Each cell that has no place yet goes to the nearest stretch of filler and decap cells, in
# any row within 10 um of the centre of the pins it connects to, wide enough to take it.
# Only the space cells under it are taken out; the fill stage closes the gaps again.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set space [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    dict lappend space [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] $inst]
  }
}
# The cells are placed from the loads back, so that each sees the new cells it drives, and each
# aims at the drivers of its inputs and the loads of its output.
set taken {}
foreach inst [lreverse $added] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE" } {
        continue
      }
      if { [$iterm isInputSignal] != [$other isOutputSignal] } {
        continue
      }
      set box [$other_inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if { [llength $xs] == 0 } {
    utl::error FLW 976 "ECO: [$inst getName] connects to no placed cell"
  }
  set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set target_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set width [[$inst getMaster] getWidth]
  set target_row [expr {$target_y / $row_height}]
  set reach [expr {int(ceil(10.0 * $dbu / $row_height))}]
  set best ""
  for { set row [expr {$target_row - $reach}] } { $row <= $target_row + $reach } { incr row } {
    if { ![dict exists $space $row] } {
      continue
    }
    # Stretches of abutting space cells
    set cells [lsort -integer -index 0 [dict get $space $row]]
    set start ""
    set stretch {}
    foreach cell [concat $cells [list {-1 -1 {}}]] {
      lassign $cell x1 x2 space_inst
      if { $start ne "" && $x1 == $end } {
        set end $x2
        lappend stretch $space_inst
        continue
      }
      if { $start ne "" && $end - $start >= $width } {
        set x [expr {max($start, min($end - $width, $target_x - $width / 2))}]
        set x [expr {$start + (($x - $start) / $site_width) * $site_width}]
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($row * $row_height - $target_y)}]
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $row $x $stretch]
        }
      }
      set start $x1
      set end $x2
      set stretch [list $space_inst]
    }
  }
  if { $best eq "" } {
    utl::error FLW 977 "ECO: no room for [$inst getName] within 10 um of its pins"
  }
  lassign $best cost row x stretch
  set orient ""
  set kept {}
  foreach cell [dict get $space $row] {
    lassign $cell x1 x2 space_inst
    if { $x1 < $x + $width && $x2 > $x } {
      set orient [$space_inst getOrient]
      lappend taken [$space_inst getName]
      odb::dbInst_destroy $space_inst
    } else {
      lappend kept $cell
    }
  }
  dict set space $row $kept
  $inst setOrient $orient
  $inst setLocation $x [expr {$row * $row_height}]
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $added {
  lassign [$inst getLocation] x y
  record [format "added %s %s at (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
foreach name $removed {
  record "removed $name"
}
foreach name $taken {
  record "space $name"
}

# Proof of the patched netlist before any wire changes
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if { [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_NETLIST)
if { [catch { exec {*}$::env(ECO_PROVE) $::env(ECO_NETLIST) >@ stdout 2>@ stderr } message] } {
  utl::error FLW 978 "ECO: the patched netlist is not proved equal to the new synthesis: $message"
}

# Routing of the touched nets
set count 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  record "rerouted $name"
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr count
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Fill of the gaps and the flow's next stage
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
record [format "cells added %d, removed %d, space cells taken %d, nets rerouted %d" \
  [llength $added] [llength $removed] [llength $taken] $count]
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
