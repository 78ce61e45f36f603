# Port pins at the places held since release 1.0
# Both tops take their pins from the one list. The derivative leaves out the ports it lacks.
source [file join [file dirname [info script]] pin_places.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set north [[$block getDieArea] yMax]

# Each box is drawn from the die's edge inward. An M7 pin is 69 database units tall, so a pin
# placed by its centre comes out one unit taller and stands past the edge. The pin placer leaves
# FIRM pins where they are, and the DEF writes them as FIXED.
set placed {}
foreach place $pin_places {
  lassign $place name layer x edge width height
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set center [expr {round($x * $dbu)}]
  set half [expr {round($width * $dbu / 2)}]
  set tall [expr {round($height * $dbu)}]
  if { $edge eq "north" } {
    set bottom [expr {$north - $tall}]
  } else {
    set bottom 0
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$center - $half}] $bottom \
    [expr {$center + $half}] [expr {$bottom + $tall}]
  $bpin setPlacementStatus FIRM
  lappend placed $name
}

# Every signal port needs a place
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 910 "[llength $missing] ports have no place in the list: [lrange $missing 0 9]"
}
utl::info FLW 911 "[llength $placed] pins at the places of the list"
