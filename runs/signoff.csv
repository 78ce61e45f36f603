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
mpls_lookup,bench_cycles_per_packet,2.045
mpls_lookup,bench_latency_cycles,14
mpls_lookup,bench_latency_spread_cycles,0
mpls_lookup,bench_workload_end_ns,4207.77
mpls_lookup,bench_workload_start_ns,1178.56
mpls_lookup,cell_area_um2,7221.84
mpls_lookup,core_area_um2,146982
mpls_lookup,die_area_um2,330268
mpls_lookup,excepted_endpoints,0
mpls_lookup,exceptions,1
mpls_lookup,hold_slack_ns,0.01368
mpls_lookup,period_ns,0.741
mpls_lookup,power_mw,731.298
mpls_lookup,setup_slack_ns,0.018478
mpls_lookup,synth_cells,21470
mpls_lookup,timed_endpoints,57216
mpls_lookup,wire_length_um,1.26502e+06
