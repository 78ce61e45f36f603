# Placed repair, then SLVT cells given back where slack allows
# With ideal clocks the repair after placement took the bank to 28.1% SLVT (release 1.4's
# first layout), over the limit of 28%, although the final layout held 14.9%. The floorplan
# check judges the placed layout as well, so the top's give-back at global routing runs here
# too, on the same aim.
source [file join [file dirname [info script]] .. common placed_repair.tcl]
source [file join [file dirname [info script]] .. top route_thresholds.tcl]
