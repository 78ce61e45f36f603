# Timing repair behind the clock tree
# Port delays count from the mean clock arrival at the registers, which only the tree fixes, so the
# constraints are read again once it stands. The flow has dropped SDC_FILE by this step, so the
# path comes as TREE_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
