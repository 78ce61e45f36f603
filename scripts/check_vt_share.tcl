# SLVT share of a final layout
#
# Environment: LEVEL, DEF, LEFS (technology LEF first), SLVT_LIMIT in percent.

source [file join [file dirname [info script]] vt_share.tcl]

proc fail {text} {
  puts "FAIL slvt_share: $text"
  exit 1
}

foreach name {LEVEL DEF LEFS SLVT_LIMIT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set limit $::env(SLVT_LIMIT)
if {![string is double -strict $limit] || $limit <= 0 || $limit >= 100} {
  fail "SLVT_LIMIT '$limit' is not a percentage"
}
foreach file [concat $::env(LEFS) [list $::env(DEF)]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach lef $::env(LEFS) {
  if {[catch {read_lef $lef} message]} {
    fail "reading $lef: $message"
  }
}
if {[catch {read_def $::env(DEF)} message]} {
  fail "reading $::env(DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "no design in $::env(DEF)"
}

lassign [slvt_count $block] cells slvt
if {$cells == 0} {
  fail "no standard cells in $::env(DEF)"
}
set share [expr {100.0 * $slvt / $cells}]
set text [format "%s %s, %.2f%% SLVT, %d of %d cells (limit %s%%)" \
  $::env(LEVEL) [file tail $::env(DEF)] $share $slvt $cells $limit]
if {$share > $limit} {
  fail $text
}
puts "PASS slvt_share: $text"
exit 0
