# Abstract and timing view of the top for the chip, one corner a session

# One corner a session
# With several corners loaded, every view would get the slow corner's
# clock to output, which hides hold misses at the chip.
foreach lib $::env(ABSTRACT_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)
read_spef $::env(ABSTRACT_SPEF)

# Constraints without port drivers
# A driving cell on clk would be counted into every arc of the view, about
# 25 ps, which the chip's own clock tree already pays for.
set source [open $::env(ABSTRACT_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set sdc [file join $::env(ABSTRACT_WORK) mpls_lookup_$::env(ABSTRACT_CORNER).sdc]
set sink [open $sdc w]
puts $sink [join $kept "\n"]
close $sink

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Timing view
# The source latency stays out, so that the chip's tree sees only the top's
# insertion delay.
set_clock_latency -source 0 [all_clocks]
write_timing_model -cell_name mpls_lookup \
  [file join $::env(ABSTRACT_DIR) mpls_lookup_$::env(ABSTRACT_CORNER).lib]

# Physical view, once
# The M9 straps over the banks come from the banks' macro grid, which gives
# them no pins, although the chip's bumps over the banks land on them and
# the drop analysis feeds them. They become pins of their nets in the view;
# the database is not saved.
proc add_strap_pins { block layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set added 0
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if { $bterm eq "NULL" } {
      utl::error FLW 960 "no $net_name pin on the top"
    }
    set pinned {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box getTechLayer] eq $layer } {
          lappend pinned [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] ne $layer } {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if { $rect in $pinned } {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$rect
        $bpin setPlacementStatus FIRM
        lappend pinned $rect
        incr added
      }
    }
  }
  return $added
}

if { $::env(ABSTRACT_CORNER) eq "slow" } {
  set block [ord::get_db_block]
  set strap_pins [add_strap_pins $block M9]
  if { $strap_pins == 0 } {
    utl::error FLW 961 "no M9 strap over the banks found to pin"
  }
  utl::info FLW 962 "$strap_pins M9 straps over the banks pinned"
  write_abstract_lef -bloat_occupied_layers [file join $::env(ABSTRACT_DIR) mpls_lookup.lef]
}
