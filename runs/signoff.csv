name,figure,value
mpls_bank,bench_lookups_per_cycle,1
mpls_bank,cell_area_um2,2223.19
mpls_bank,core_area_um2,21606.2
mpls_bank,die_area_um2,21606.2
mpls_bank,excepted_endpoints,0
mpls_bank,exceptions,1
mpls_bank,hold_slack_ns,0.013189
mpls_bank,period_ns,0.741
mpls_bank,power_mw,85.3027
mpls_bank,setup_slack_ns,0.041707
mpls_bank,synth_cells,11727
mpls_bank,timed_endpoints,15470
mpls_bank,wire_length_um,206222
mpls_lookup,bench_cycles_per_packet,2.059
mpls_lookup,bench_latency_cycles,14
mpls_lookup,bench_latency_spread_cycles,0
mpls_lookup,bench_workload_end_ns,6214.4
mpls_lookup,bench_workload_start_ns,3164.44
mpls_lookup,cell_area_um2,6952.12
mpls_lookup,core_area_um2,146982
mpls_lookup,die_area_um2,330268
mpls_lookup,excepted_endpoints,0
mpls_lookup,exceptions,1
mpls_lookup,hold_slack_ns,0.008751
mpls_lookup,period_ns,0.741
mpls_lookup,power_mw,730.669
mpls_lookup,setup_slack_ns,0.01916
mpls_lookup,synth_cells,21420
mpls_lookup,timed_endpoints,57216
mpls_lookup,wire_length_um,1.31954e+06
mpls_lookup_4banks,bench_cycles_per_packet,2.189
mpls_lookup_4banks,bench_latency_cycles,14
mpls_lookup_4banks,bench_latency_spread_cycles,0
mpls_lookup_4banks,bench_workload_end_ns,4966.55
mpls_lookup_4banks,bench_workload_start_ns,1723.94
mpls_lookup_4banks,cell_area_um2,5341.03
mpls_lookup_4banks,core_area_um2,73278.5
mpls_lookup_4banks,die_area_um2,165134
mpls_lookup_4banks,excepted_endpoints,0
mpls_lookup_4banks,exceptions,1
mpls_lookup_4banks,hold_slack_ns,0.020296
mpls_lookup_4banks,period_ns,0.741
mpls_lookup_4banks,power_mw,381.069
mpls_lookup_4banks,setup_slack_ns,0.040381
mpls_lookup_4banks,synth_cells,18301
mpls_lookup_4banks,timed_endpoints,49294
mpls_lookup_4banks,wire_length_um,649022
