# Setup repair on the detailed placement
# The flow leaves setup repair for after the clock tree. The spine's long
# wires need repeaters sized for timing before the placed slack says much,
# so the top repairs here once, with ideal clocks.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
