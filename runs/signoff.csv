name,figure,value
pbc,bench_latency_cycles,9
pbc,bench_subframe_cycles,2048
pbc,cell_area_um2,538682
pbc,core_area_um2,6.90662e+06
pbc,die_area_um2,6.96778e+06
pbc,excepted_endpoints,5058
pbc,exceptions,12
pbc,hold_slack_ns,0.124876
pbc,max_delays_ns,49
pbc,period_ns,9.042
pbc,power_mw,297.19
pbc,setup_slack_ns,0.394647
pbc,synth_cells,31333
pbc,timed_endpoints,67708
pbc,wire_length_um,4.60043e+06
pbc_metal_eco,bench_latency_cycles,9
pbc_metal_eco,bench_subframe_cycles,2048
pbc_metal_eco,cell_area_um2,538682
pbc_metal_eco,core_area_um2,6.90662e+06
pbc_metal_eco,die_area_um2,6.96778e+06
pbc_metal_eco,excepted_endpoints,5064
pbc_metal_eco,exceptions,12
pbc_metal_eco,hold_slack_ns,0.124876
pbc_metal_eco,max_delays_ns,49
pbc_metal_eco,period_ns,9.042
pbc_metal_eco,power_mw,297.204
pbc_metal_eco,setup_slack_ns,0.396246
pbc_metal_eco,synth_cells,31199
pbc_metal_eco,timed_endpoints,67726
pbc_metal_eco,wire_length_um,4.60154e+06
pbc_slice,bench_latency_cycles,9
pbc_slice,bench_subframe_cycles,2048
pbc_slice,cell_area_um2,198154
pbc_slice,core_area_um2,269441
pbc_slice,die_area_um2,282445
pbc_slice,excepted_endpoints,2338
pbc_slice,exceptions,8
pbc_slice,hold_slack_ns,0.111304
pbc_slice,max_delays_ns,9
pbc_slice,period_ns,9.042
pbc_slice,power_mw,25.15
pbc_slice,setup_slack_ns,0.272662
pbc_slice,synth_cells,15151
pbc_slice,timed_endpoints,19211
pbc_slice,wire_length_um,731340
