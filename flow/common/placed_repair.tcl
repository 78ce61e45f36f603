# Setup repair on the placed design
# The flow repairs timing only after the clock tree; repairing here as well lets placement be
# judged at its real slack, and the tree starts from a design that meets the period. The barred
# cells are a setting of the session, so this step names them again.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement
