name,figure,value
mpls_bank,bench_cycles_per_packet,2.045
mpls_bank,bench_latency_cycles,14
mpls_bank,bench_latency_spread_cycles,0
mpls_bank,bench_workload_end_ns,4207.77
mpls_bank,bench_workload_start_ns,1178.56
mpls_bank,cell_area_um2,2180.86
mpls_bank,core_area_um2,21606.2
mpls_bank,die_area_um2,21606.2
mpls_bank,excepted_endpoints,0
mpls_bank,exceptions,1
mpls_bank,hold_slack_ns,0.012492
mpls_bank,period_ns,0.741
mpls_bank,power_mw,85.2951
mpls_bank,setup_slack_ns,0.052847
mpls_bank,synth_cells,11727
mpls_bank,timed_endpoints,15470
mpls_bank,wire_length_um,205107
