name,figure,value
mpls_bank,bench_lookups_per_cycle,1
mpls_bank,cell_area_um2,2136.96
mpls_bank,core_area_um2,21606.2
mpls_bank,die_area_um2,21606.2
mpls_bank,excepted_endpoints,0
mpls_bank,exceptions,1
mpls_bank,hold_slack_ns,0.014289
mpls_bank,period_ns,0.741
mpls_bank,power_mw,84.5526
mpls_bank,setup_slack_ns,0.044417
mpls_bank,synth_cells,11431
mpls_bank,timed_endpoints,15883
mpls_bank,wire_length_um,176387
mpls_lookup,bench_cycles_per_packet,2.053
mpls_lookup,bench_latency_cycles,16
mpls_lookup,bench_latency_spread_cycles,0
mpls_lookup,bench_workload_end_ns,7195.48
mpls_lookup,bench_workload_start_ns,4155.16
mpls_lookup,cell_area_um2,7039.15
mpls_lookup,core_area_um2,146982
mpls_lookup,die_area_um2,330268
mpls_lookup,excepted_endpoints,0
mpls_lookup,exceptions,1
mpls_lookup,hold_slack_ns,0.014351
mpls_lookup,period_ns,0.741
mpls_lookup,power_mw,725.067
mpls_lookup,setup_slack_ns,0.028749
mpls_lookup,synth_cells,20836
mpls_lookup,timed_endpoints,55923
mpls_lookup,wire_length_um,1.34446e+06
mpls_lookup_4banks,bench_cycles_per_packet,2.203
mpls_lookup_4banks,bench_latency_cycles,16
mpls_lookup_4banks,bench_latency_spread_cycles,0
mpls_lookup_4banks,bench_workload_end_ns,5681.62
mpls_lookup_4banks,bench_workload_start_ns,2418.99
mpls_lookup_4banks,cell_area_um2,5210.78
mpls_lookup_4banks,core_area_um2,73278.5
mpls_lookup_4banks,die_area_um2,165134
mpls_lookup_4banks,excepted_endpoints,0
mpls_lookup_4banks,exceptions,1
mpls_lookup_4banks,hold_slack_ns,0.01774
mpls_lookup_4banks,period_ns,0.741
mpls_lookup_4banks,power_mw,377.858
mpls_lookup_4banks,setup_slack_ns,0.028568
mpls_lookup_4banks,synth_cells,17720
mpls_lookup_4banks,timed_endpoints,48007
mpls_lookup_4banks,wire_length_um,640291
