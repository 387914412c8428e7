name,figure,value
cieza_ifu,bench_decode_ipc,2
cieza_ifu,bench_resteer_cycles,6
cieza_ifu,bench_single_ipc,1.992
cieza_ifu,cell_area_um2,846299
cieza_ifu,core_area_um2,5.52302e+06
cieza_ifu,die_area_um2,5.64952e+06
cieza_ifu,excepted_endpoints,448
cieza_ifu,exceptions,12
cieza_ifu,hold_slack_ns,0.028237
cieza_ifu,max_delays_ns,49.615
cieza_ifu,period_ns,9.615
cieza_ifu,power_mw,232.124
cieza_ifu,setup_slack_ns,-1.24034
cieza_ifu,synth_cells,42573
cieza_ifu,timed_endpoints,76084
cieza_ifu,wire_length_um,5.64379e+06
cieza_ifu-eco2,bench_decode_ipc,2
cieza_ifu-eco2,bench_resteer_cycles,5
cieza_ifu-eco2,bench_single_ipc,1.992
cieza_ifu-eco2,cell_area_um2,850062
cieza_ifu-eco2,core_area_um2,5.52302e+06
cieza_ifu-eco2,die_area_um2,5.64952e+06
cieza_ifu-eco2,eco_instances,380
cieza_ifu-eco2,excepted_endpoints,448
cieza_ifu-eco2,exceptions,12
cieza_ifu-eco2,hold_slack_ns,0.032181
cieza_ifu-eco2,max_delays_ns,49.615
cieza_ifu-eco2,period_ns,9.615
cieza_ifu-eco2,power_mw,234.164
cieza_ifu-eco2,setup_slack_ns,-2.16909
cieza_ifu-eco2,synth_cells,42316
cieza_ifu-eco2,timed_endpoints,76128
cieza_ifu-eco2,wire_length_um,5.68384e+06
cieza_ifu-eco1,bench_decode_ipc,2
cieza_ifu-eco1,bench_decode_ipc_no_fold,1.986
cieza_ifu-eco1,bench_resteer_cycles,6
cieza_ifu-eco1,bench_single_ipc,1.992
cieza_ifu-eco1,cell_area_um2,846937
cieza_ifu-eco1,core_area_um2,5.52302e+06
cieza_ifu-eco1,die_area_um2,5.64952e+06
cieza_ifu-eco1,eco_instances,78
cieza_ifu-eco1,excepted_endpoints,448
cieza_ifu-eco1,exceptions,12
cieza_ifu-eco1,hold_slack_ns,0.022021
cieza_ifu-eco1,max_delays_ns,49.615
cieza_ifu-eco1,period_ns,9.615
cieza_ifu-eco1,power_mw,233.564
cieza_ifu-eco1,setup_slack_ns,-1.27246
cieza_ifu-eco1,synth_cells,42890
cieza_ifu-eco1,timed_endpoints,76120
cieza_ifu-eco1,wire_length_um,5.66613e+06
