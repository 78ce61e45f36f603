# Signal nets of a routed database that connect two or more pins but carry no wire
read_db $::env(DATABASE)
set block [ord::get_db_block]
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
if {[llength $unrouted] > 0} {
  puts "FAIL [llength $unrouted] unrouted signal nets, $routed routed: [lrange $unrouted 0 9]"
  exit 1
}
puts "PASS 0 unrouted signal nets, $routed routed"
