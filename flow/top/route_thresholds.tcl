# SLVT cells given back where slack allows
# The repair at global routing swaps cells to SLVT freely: 32% of the top's cells afterwards,
# over the limit of 28% (22% after the clock tree). Barred from SLVT, it left the ends 38 ps
# worse, and power recovery gave nothing back. So the SLVT cells with the most slack at
# their outputs become LVT, in rounds of falling slack with the timing brought up to date
# between them, until the share is under the aim. The cells of the two thresholds share
# their layout, so the routes stand.
set aim 0.26
set block [ord::get_db_block]
set db [ord::get_db]

proc threshold_share { block } {
  set cells 0
  set fast {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![string match *_ASAP7_75t_* $name] } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL $name] } {
      lappend fast $inst
    }
  }
  return [list $cells $fast]
}

foreach floor {120 80 60 45 35} {
  lassign [threshold_share $block] cells fast
  set excess [expr {[llength $fast] - int($aim * $cells)}]
  if { $excess <= 0 } {
    break
  }
  set ranked {}
  foreach inst $fast {
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    if { $slack > $floor } {
      lappend ranked [list $slack $inst]
    }
  }
  set swapped 0
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 1]
    regsub {_SL$} [[$inst getMaster] getName] _L slower
    $inst swapMaster [$db findMaster $slower]
    incr swapped
  }
  utl::info FLW 920 "SLVT cells with over $floor ps of slack made LVT: $swapped of [llength $fast]"
}

lassign [threshold_share $block] cells fast
utl::info FLW 921 [format "SLVT share %.1f%% of %d cells, setup WNS %.1f ps" \
  [expr {100.0 * [llength $fast] / $cells}] $cells [sta::worst_slack -max]]
