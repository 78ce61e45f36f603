# Power grid of the top: rails and spine straps up to M7, M8 and M9 mesh

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine: M1 and M2 rails, light straps on the signal layers, and the dense
# M8 and M9 mesh, which runs on over the banks to the die's edges.
# M5 to M7 carry the spine's buses, so their straps only tie the rails to
# the mesh above.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 10.8 -offset 5.4
# M5 strap pairs at the rows' ends beside the context maps
# The maps' grid takes the spine's straps out over each map and its 2 um halo, so the rows beside
# a map column ended up to 5.6 um from the nearest M5 strap. On layout top-final-h a clock buffer
# (clkbuf_8_5__f_clk, at 198.3, 583.5) at such a row end hung on that rail, and sign-off read a
# static drop of 2.08% on VDD and 1.73% on VSS against 1.7%. A pair now stands 0.3 um outside the
# halo on both sides of each map column, running the spine's height like the other straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set map_columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_256x32" } {
    set box [$inst getBBox]
    lappend map_columns [list [$box xMin] [$box xMax]]
  }
}
set map_columns [lsort -unique -integer -index 0 $map_columns]
if { [llength $map_columns] != 2 } {
  utl::error FLW 850 "expected two context-map columns, found [llength $map_columns]"
}
set map_halo [expr {round(2.0 * $dbu)}]
set end_margin [expr {round(0.3 * $dbu)}]
set pair_width [expr {round((0.12 + 0.072 + 0.12) * $dbu)}]
set m5_track [expr {round(0.048 * $dbu)}]
foreach column $map_columns {
  lassign $column west east
  foreach first [list [expr {$west - $map_halo - $end_margin - $pair_width}] \
      [expr {$east + $map_halo + $end_margin}]] {
    set first [expr {$first / $m5_track * $m5_track}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -starts_with POWER \
      -offset [expr {double($first - [$core xMin]) / $dbu}] -pitch 1.0 -number_of_straps 1
    utl::info FLW 851 [format "M5 strap pair beside the context maps at %.3f um" \
      [expr {double($first) / $dbu}]]
  }
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.8 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks: dense M7 straps landing on their M6 supply pins, and the M9
# straps of the mesh continued over them
# The V6 cuts are spread to keep the deck's cut spacing, which pdngen's
# default arrays break. The banks draw about 2 W/mm2: fed only from the
# spine's M9 along the M8 straps, a bank's far edge would drop several
# percent, so M9 runs over each bank too, where the chip's bumps over the
# banks land.
define_pdn_grid -macro -cells mpls_bank -name bank -voltage_domains CORE
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid bank -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid bank -layers {M7 M8}
add_pdn_connect -grid bank -layers {M8 M9} -cut_pitch 0.114

# Context maps: M5 straps over their M4 supply pins, and M6 and M7 straps
# over the M5 ones
# With M5 alone, each map reached the mesh through the few crossings of its
# thin M5 straps with the spine's M6 straps, 10.8 um apart: sign-off read a
# static drop of 2.49% at the maps' pins against 1.7%, and at most 1.04%
# anywhere else in the spine. Dense M6 and M7 straps over each map take its
# current up to M8 beside it.
define_pdn_grid -macro -cells fakeram7_256x32 -name context_map -voltage_domains CORE -halo 2
add_pdn_stripe -grid context_map -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid context_map -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid context_map -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 0.54
add_pdn_connect -grid context_map -layers {M4 M5}
add_pdn_connect -grid context_map -layers {M5 M6}
add_pdn_connect -grid context_map -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid context_map -layers {M7 M8}
