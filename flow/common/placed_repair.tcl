# Setup repair on the placed design
# The flow repairs timing only after the clock tree; repairing here as well lets placement be
# judged at its real slack, and the tree starts from a design that meets the period.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement
