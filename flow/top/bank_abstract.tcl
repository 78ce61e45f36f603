# Bank abstract for the top, from the bank's routed, placed or floorplanned database

# One corner a session
# With several corners loaded, every view would get the slow corner's
# clock to output, which hides hold misses at the top.
foreach lib $::env(ABSTRACT_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# Constraints without port drivers
# A driving cell on clk would be counted into every arc of the view, about
# 25 ps, which the top's own tree already pays for.
set source [open $::env(ABSTRACT_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set sdc [file join $::env(ABSTRACT_DIR) mpls_bank_$::env(ABSTRACT_CORNER).sdc]
set sink [open $sdc w]
puts $sink [join $kept "\n"]
close $sink

# A routed bank has its clock tree, so port delays count from the tree's mean arrival, and the
# wires are extracted.
set block [ord::get_db_block]
set routed [expr {[[[$block findBTerm clk] getNet] getWire] ne "NULL"}]
if { $routed } {
  set ::clock_tree_built 1
}
read_sdc $sdc

# Wires, once the cells stand
source $::env(PLATFORM_DIR)/setRC.tcl
set placed [lmap inst [$block getInsts] { $inst isPlaced }]
if { $routed } {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif { 0 ni $placed } {
  estimate_parasitics -placement
}

# Timing view
# The source latency stays out, so that the top's tree sees only the bank's
# insertion delay.
set_clock_latency -source 0 [all_clocks]
write_timing_model -cell_name mpls_bank \
  [file join $::env(ABSTRACT_DIR) mpls_bank_$::env(ABSTRACT_CORNER).lib]

# Physical view, once
if { $::env(ABSTRACT_CORNER) eq "slow" } {
  write_abstract_lef -bloat_occupied_layers [file join $::env(ABSTRACT_DIR) mpls_bank.lef]
}
