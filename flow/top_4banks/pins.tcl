# Port pins at the eight-bank top's places
# The derivative takes the same column of the chip, so each pin keeps the x, edge and layer that
# it has at eight banks (pin_places.tcl, written by make derivative-pins).
source [file join [file dirname [info script]] pin_places.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set north [expr {[[$block getDieArea] yMax] / double($dbu)}]

set placed {}
foreach place $pin_places {
  lassign $place name layer x edge width height
  if { [$block findBTerm $name] eq "NULL" } {
    continue
  }
  set y [expr {$edge eq "north" ? $north - $height / 2 : $height / 2}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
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
  utl::error FLW 910 "[llength $missing] ports have no place of the eight-bank top: [lrange $missing 0 9]"
}
utl::info FLW 911 "[llength $placed] pins at the eight-bank top's places"
