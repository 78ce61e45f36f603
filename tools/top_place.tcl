# laypnr repair setting for the top's placement
# The reset paths to the south banks miss by far until the reset is
# pipelined, and laypnr's repair otherwise stops at them; with this it
# still closes every end within reach.
set_opt_config -close_reachable 1
