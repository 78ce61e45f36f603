# mpls_lookup, scan shift at 100 MHz (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The context-map SRAM has a typical view only, so it takes twice the
# derate of the characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains and enable
# scan_en is timed as an input rather than held at 1, so the shift path,
# the capture path and the enable's own switching are all checked here. An
# enable held at 1 would also hide the gated registers, whose clock gate
# then passes no edge in the timer.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, at their functional budgets
set inputs_330 [get_ports {hdr_valid hdr_data[*] res_ready stat_ready}]
set_input_delay {*}$outside -max 330 $inputs_330
set_input_delay {*}$outside -min 0 $inputs_330
set outputs_330 [get_ports {hdr_ready res_valid res_data[*] stat_valid stat_data[*]}]
set_output_delay {*}$outside -max 330 $outputs_330
set_output_delay {*}$outside -min 0 $outputs_330
set packet_in [get_ports {pkt_in_valid pkt_in_data[*]}]
set_input_delay {*}$outside -max 300 $packet_in
set_input_delay {*}$outside -min 0 $packet_in
set packet_out [get_ports {pkt_out_valid pkt_out_data[*]}]
set_output_delay {*}$outside -max 300 $packet_out
set_output_delay {*}$outside -min 0 $packet_out

# Reset, from the chip's reset synchronizer: at 10 ns the shift mode keeps the 200 ps that every port has here
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
