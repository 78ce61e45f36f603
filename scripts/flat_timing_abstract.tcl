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
if { $::env(ABSTRACT_CORNER) eq "slow" } {
  write_abstract_lef -bloat_occupied_layers [file join $::env(ABSTRACT_DIR) mpls_lookup.lef]
}
