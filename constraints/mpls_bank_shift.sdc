# Table bank, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The way SRAMs have a typical view only, so they take twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan
# Outside: up to 750 um of spine wire straight to the top's pins, so the outside takes half the shift period.
set scan_budget 5000
# For hold, the spine's scan flops ahead of a chain's head are clocked up to 10 ps before the
# mean, and those after a chain's end as late as the response registers.
set scan_hold -10
set response_hold -65
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -min $scan_hold [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min $response_hold [get_ports scan_out*]

# Requests and reset
# Outside: the clock to output of the spine's register beside the pair, and up to 150 um of spine wire.
# No hold credit is taken from the outside.
set request_budget 330
set_input_delay {*}$outside -max $request_budget [get_ports {req_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {req_* rst_n}]

# Responses
# Outside: up to 150 um of spine wire to the response register beside the pair, and its setup.
set response_budget 330
set_output_delay {*}$outside -max $response_budget [get_ports rsp_*]
set_output_delay {*}$outside -min $response_hold [get_ports rsp_*]
