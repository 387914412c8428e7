name,figure,value
cieza_ifu,bench_decode_ipc,2
cieza_ifu,bench_resteer_cycles,6
cieza_ifu,bench_single_ipc,1.992
cieza_ifu,cell_area_um2,821717
cieza_ifu,core_area_um2,5.52302e+06
cieza_ifu,die_area_um2,5.64952e+06
cieza_ifu,excepted_endpoints,436
cieza_ifu,exceptions,10
cieza_ifu,hold_slack_ns,0.105651
cieza_ifu,max_delays_ns,9.615
cieza_ifu,period_ns,9.615
cieza_ifu,power_mw,230.075
cieza_ifu,setup_slack_ns,-1.14471
cieza_ifu,synth_cells,42360
cieza_ifu,timed_endpoints,75610
cieza_ifu,wire_length_um,5.51277e+06
cieza_ifu-eco1,bench_decode_ipc,2
cieza_ifu-eco1,bench_decode_ipc_no_fold,1.985
cieza_ifu-eco1,bench_resteer_cycles,6
cieza_ifu-eco1,bench_single_ipc,1.992
cieza_ifu-eco1,cell_area_um2,822481
cieza_ifu-eco1,core_area_um2,5.52302e+06
cieza_ifu-eco1,die_area_um2,5.64952e+06
cieza_ifu-eco1,eco_instances,113
cieza_ifu-eco1,excepted_endpoints,436
cieza_ifu-eco1,exceptions,10
cieza_ifu-eco1,hold_slack_ns,0.105687
cieza_ifu-eco1,max_delays_ns,9.615
cieza_ifu-eco1,period_ns,9.615
cieza_ifu-eco1,power_mw,231.354
cieza_ifu-eco1,setup_slack_ns,-1.24781
cieza_ifu-eco1,synth_cells,42255
cieza_ifu-eco1,timed_endpoints,75646
cieza_ifu-eco1,wire_length_um,5.54141e+06
cieza_ifu-eco2,bench_decode_ipc,2
cieza_ifu-eco2,bench_resteer_cycles,5
cieza_ifu-eco2,bench_single_ipc,1.992
cieza_ifu-eco2,cell_area_um2,825469
cieza_ifu-eco2,core_area_um2,5.52302e+06
cieza_ifu-eco2,die_area_um2,5.64952e+06
cieza_ifu-eco2,eco_instances,377
cieza_ifu-eco2,excepted_endpoints,436
cieza_ifu-eco2,exceptions,10
cieza_ifu-eco2,hold_slack_ns,0.105705
cieza_ifu-eco2,max_delays_ns,9.615
cieza_ifu-eco2,period_ns,9.615
cieza_ifu-eco2,power_mw,230.865
cieza_ifu-eco2,setup_slack_ns,-2.43895
cieza_ifu-eco2,synth_cells,41967
cieza_ifu-eco2,timed_endpoints,75654
cieza_ifu-eco2,wire_length_um,5.54709e+06
