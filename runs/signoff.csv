name,figure,value
cle_slice,bench_latency_cycles,23
cle_slice,bench_query_cycles,52
cle_slice,cell_area_um2,4315.13
cle_slice,core_area_um2,32790.1
cle_slice,die_area_um2,33580.2
cle_slice,excepted_endpoints,0
cle_slice,exceptions,2
cle_slice,hold_slack_ns,0.006867
cle_slice,period_ns,0.909
cle_slice,power_mw,59.12
cle_slice,setup_slack_ns,0.018205
cle_slice,synth_cells,21349
cle_slice,timed_endpoints,20190
cle_slice,wire_length_um,335946
cle_slice_1200,bench_latency_cycles,23
cle_slice_1200,bench_query_cycles,52
cle_slice_1200,cell_area_um2,4794.63
cle_slice_1200,core_area_um2,32790.1
cle_slice_1200,die_area_um2,33580.2
cle_slice_1200,excepted_endpoints,0
cle_slice_1200,exceptions,2
cle_slice_1200,hold_slack_ns,0.008947
cle_slice_1200,period_ns,0.833
cle_slice_1200,power_mw,65.4403
cle_slice_1200,setup_slack_ns,0.023765
cle_slice_1200,synth_cells,22167
cle_slice_1200,timed_endpoints,20190
cle_slice_1200,wire_length_um,354108
cle_slice_b0,b0_changed_cells,21
cle_slice_b0,b0_changed_pct,0.0705954
cle_slice_b0,bench_latency_cycles,23
cle_slice_b0,bench_query_cycles,52
cle_slice_b0,cell_area_um2,4315.78
cle_slice_b0,core_area_um2,32790.1
cle_slice_b0,die_area_um2,33580.2
cle_slice_b0,excepted_endpoints,0
cle_slice_b0,exceptions,2
cle_slice_b0,hold_slack_ns,0.006476
cle_slice_b0,period_ns,0.909
cle_slice_b0,power_mw,59.1214
cle_slice_b0,setup_slack_ns,0.018716
cle_slice_b0,synth_cells,21349
cle_slice_b0,timed_endpoints,20190
cle_slice_b0,wire_length_um,335973
ongole_cle,bench_latency_cycles,23
ongole_cle,bench_query_cycles,52
ongole_cle,cell_area_um2,6004.04
ongole_cle,core_area_um2,365198
ongole_cle,die_area_um2,368867
ongole_cle,excepted_endpoints,1472
ongole_cle,exceptions,10
ongole_cle,hold_slack_ns,0.010326
ongole_cle,max_delays_ns,13.409
ongole_cle,multicycles,3
ongole_cle,period_ns,0.909
ongole_cle,power_mw,486.409
ongole_cle,setup_slack_ns,0.00899
ongole_cle,synth_cells,22484
ongole_cle,timed_endpoints,31256
ongole_cle,wire_length_um,660438
ongole_cle_1200,bench_latency_cycles,23
ongole_cle_1200,bench_query_cycles,52
ongole_cle_1200,cell_area_um2,6339.52
ongole_cle_1200,core_area_um2,365198
ongole_cle_1200,die_area_um2,368867
ongole_cle_1200,excepted_endpoints,1472
ongole_cle_1200,exceptions,10
ongole_cle_1200,hold_slack_ns,0.000161
ongole_cle_1200,max_delays_ns,13.333
ongole_cle_1200,multicycles,3
ongole_cle_1200,period_ns,0.833
ongole_cle_1200,power_mw,539.069
ongole_cle_1200,setup_slack_ns,0.010843
ongole_cle_1200,synth_cells,22631
ongole_cle_1200,timed_endpoints,31256
ongole_cle_1200,wire_length_um,661492
ongole_cle_b0,b0_changed_cells,155
ongole_cle_b0,b0_changed_pct,0.373071
ongole_cle_b0,bench_latency_cycles,23
ongole_cle_b0,bench_query_cycles,52
ongole_cle_b0,cell_area_um2,6008.68
ongole_cle_b0,core_area_um2,365198
ongole_cle_b0,die_area_um2,368867
ongole_cle_b0,excepted_endpoints,1472
ongole_cle_b0,exceptions,10
ongole_cle_b0,hold_slack_ns,0.006017
ongole_cle_b0,max_delays_ns,13.409
ongole_cle_b0,multicycles,3
ongole_cle_b0,period_ns,0.909
ongole_cle_b0,power_mw,486.428
ongole_cle_b0,setup_slack_ns,0.008134
ongole_cle_b0,synth_cells,22484
ongole_cle_b0,timed_endpoints,31256
ongole_cle_b0,wire_length_um,659837
