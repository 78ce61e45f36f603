# laypnr hold repair setting for the top's global routing
# Without -hold_missed_only the repair also pads ends that already meet the
# hold margin: in the repair's own view the buffered header and through-bus
# inputs rose from 11.5 and 21.9 ps to 25.6 and 31.8 ps against 6 ps asked,
# and their setup paid for it (release 1.3's layout, runs/top-1.3.1.rst).
rename ::repair_timing_helper ::repair_timing_helper_padding
proc ::repair_timing_helper { args } {
  ::repair_timing_helper_padding {*}$args -hold_missed_only
}
