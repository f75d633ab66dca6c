name,figure,value
pbc,bench_latency_cycles,9
pbc,bench_subframe_cycles,2048
pbc,cell_area_um2,555912
pbc,core_area_um2,6.90662e+06
pbc,die_area_um2,6.96778e+06
pbc,excepted_endpoints,5124
pbc,exceptions,12
pbc,hold_slack_ns,0.098824
pbc,max_delays_ns,49
pbc,period_ns,9.042
pbc,power_mw,226.917
pbc,setup_slack_ns,0.355153
pbc,synth_cells,32059
pbc,timed_endpoints,67042
pbc,wire_length_um,4.69338e+06
pbc_slice,bench_latency_cycles,9
pbc_slice,bench_subframe_cycles,2048
pbc_slice,cell_area_um2,200271
pbc_slice,core_area_um2,269441
pbc_slice,die_area_um2,282445
pbc_slice,excepted_endpoints,2338
pbc_slice,exceptions,8
pbc_slice,hold_slack_ns,0.10957
pbc_slice,max_delays_ns,9
pbc_slice,period_ns,9.042
pbc_slice,power_mw,25.1165
pbc_slice,setup_slack_ns,0.378243
pbc_slice,synth_cells,15151
pbc_slice,timed_endpoints,19211
pbc_slice,wire_length_um,745020
