# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails
# The M6 straps are the partition's supply pins, on which the top lands its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# SRAM columns, west to east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -unique -integer -index 0 $columns]

# Rows of the port band and the channels
# Each span is the extent of the rows that lie wholly between two columns.
set row_spans {}
foreach {west east} [concat [$core xMin] {*}$columns [$core xMax]] {
  set lo $east
  set hi $west
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $west && [$box xMax] <= $east} {
      set lo [expr {min($lo, [$box xMin])}]
      set hi [expr {max($hi, [$box xMax])}]
    }
  }
  if {$hi > $lo} {
    lappend row_spans [list $lo $hi]
  }
}

# M5 strap pairs
# A pair is a VDD strap and a VSS strap beside it. The pairs of a span are spread evenly from
# its west end to its east end, with strap centres on M5 tracks.
set strap_width 0.12
set strap_spacing 0.072
set track [expr {round(0.048 * $dbu)}]
proc add_strap_pairs {lo hi count} {
  global core dbu track strap_width strap_spacing
  set half [expr {round($strap_width * $dbu / 2)}]
  set apart [expr {round(($strap_width + $strap_spacing) * $dbu)}]
  set first [expr {($lo + $half + $track - 1) / $track * $track}]
  set pitch [expr {($hi - $half - $apart - $first) / ($count - 1) / $track * $track}]
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -starts_with POWER \
    -offset [expr {double($first - [$core xMin]) / $dbu}] -pitch [expr {double($pitch) / $dbu}] \
    -number_of_straps $count
  utl::info FLW 810 [format "M5 straps: %d pairs from %.3f um, %.3f um apart" $count \
    [expr {double($first) / $dbu}] [expr {double($pitch) / $dbu}]]
}

# Pairs over the rows
# A rail carries about 28 ohm/um (M1 and M2 together), so a clock leaf buffer of 37 uA that sits
# between two pairs 2.7 um apart drops 0.7 mV on it. A pair therefore stands near each end of the
# rows, where a rail would otherwise run on alone, and 0.3 um in keeps the west end clear of the
# pins on M4 and M6.
set row_pitch [expr {round(2.7 * $dbu)}]
set row_margin [expr {round(0.3 * $dbu)}]
foreach span $row_spans {
  lassign $span lo hi
  set lo [expr {$lo + $row_margin}]
  set hi [expr {$hi - $row_margin}]
  add_strap_pairs $lo $hi [expr {int(ceil(double($hi - $lo) / $row_pitch)) + 1}]
}

# Pairs over the SRAMs
# Six pairs a column, about 3.1 um apart, keep the drop from the middle of an SRAM's M4 stripes
# to the M6 straps near 1.3 mV. They stay 0.4 um inside the column, off the signal pins.
set sram_margin [expr {round(0.4 * $dbu)}]
foreach column $columns {
  lassign $column lo hi
  add_strap_pairs [expr {$lo + $sram_margin}] [expr {$hi - $sram_margin}] 6
}

# M6 straps and vias
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Way SRAMs
# Their supply stripes run on M4 across the whole macro, so the M5 straps above join them.
define_pdn_grid -name way_sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid way_sram -layers {M4 M5}
