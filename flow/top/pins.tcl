# Port pins, north and south within the spine
source [file join [file dirname [info script]] geometry.tcl]

# Pins stand 1 um inside the banks' edges, so that none overhangs a bank.
set spine [format "%.3f-%.3f" [expr {$spine_west + 1}] [expr {$spine_east - 1}]]
set band [format "%.3f-%.3f" $band_west $band_east]
set center [format "%.3f-%.3f" [expr {$die_width / 2 - 2}] [expr {$die_width / 2 + 2}]]

# North: header, through-bus in, clock, reset and scan in
set_io_pin_constraint -pin_names [get_ports {pkt_in_valid pkt_in_data[*]}] -region top:$band
set_io_pin_constraint -pin_names [get_ports clk] -region top:$center
set_io_pin_constraint -region top:$spine -pin_names [get_ports {hdr_data[*] scan_en scan_in[*]}]

# rst_n gates hdr_ready in the same cycle, and both have only part of the
# cycle outside, so the two stand together beside the clock.
set_io_pin_constraint -pin_names [get_ports {hdr_valid hdr_ready rst_n}] -region top:$center

# South: result, statistics, through-bus out and scan out
set_io_pin_constraint -pin_names [get_ports {pkt_out_valid pkt_out_data[*]}] -region bottom:$band
set_io_pin_constraint -region bottom:$spine -pin_names \
  [get_ports {res_valid res_ready res_data[*] stat_valid stat_ready stat_data[*] scan_out[*]}]
