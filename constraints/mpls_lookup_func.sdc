# mpls_lookup, functional mode (ps, fF)

# Clock
create_clock -name clk -period 741 [get_ports clk]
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

# Scan held off
# scan_en is tied low by the chip outside a scan session. Shift, and the
# enable's own timing, are checked in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Header from the parser
set header_in [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$outside -max 330 $header_in
set_input_delay {*}$outside -min 0 $header_in
set_output_delay {*}$outside -max 330 [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# Result to the header editor
set result_out [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max 330 $result_out
set_output_delay {*}$outside -min 0 $result_out
set_input_delay {*}$outside -max 330 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# Statistics record
set statistics_out [get_ports {stat_valid stat_data[*]}]
set_output_delay {*}$outside -max 330 $statistics_out
set_output_delay {*}$outside -min 0 $statistics_out
set_input_delay {*}$outside -max 330 [get_ports stat_ready]
set_input_delay {*}$outside -min 0 [get_ports stat_ready]

# Packet data through-bus
set packet_in [get_ports {pkt_in_valid pkt_in_data[*]}]
set packet_out [get_ports {pkt_out_valid pkt_out_data[*]}]
set_input_delay {*}$outside -max 300 $packet_in
set_input_delay {*}$outside -min 0 $packet_in
set_output_delay {*}$outside -max 300 $packet_out
set_output_delay {*}$outside -min 0 $packet_out

# Reset
# rst_n comes from the chip's reset synchronizer on clk, beside the pin. It
# also gates hdr_ready in the same cycle, so its 100 ps leave 289 ps inside
# for the path to hdr_ready and its 330 ps budget (100 + 289 + 330 + 22 =
# 741). Both ports count from the mean clock arrival, whose derated latency
# takes about 80 ps of that at SS and asks the path for about 56 ps at FF
# for hold; with 200 ps outside, the window was 111 ps at SS, too narrow.
set_input_delay {*}$outside -max 100 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains
# No scan data moves at this clock. The ports keep a token 10 ps, which
# leaves nearly the whole cycle to the wires between the chain ends and the edge.
set_input_delay {*}$outside -max 10 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
