name,figure,value
pbc,bench_latency_cycles,9
pbc,bench_subframe_cycles,2048
pbc,cell_area_um2,501326
pbc,core_area_um2,6.90662e+06
pbc,die_area_um2,6.96778e+06
pbc,excepted_endpoints,5058
pbc,exceptions,12
pbc,hold_slack_ns,0.083607
pbc,max_delays_ns,49
pbc,period_ns,9.042
pbc,power_mw,293.496
pbc,setup_slack_ns,0.211729
pbc,synth_cells,31574
pbc,timed_endpoints,66364
pbc,wire_length_um,4.56422e+06
pbc_eco,bench_latency_cycles,9
pbc_eco,bench_subframe_cycles,2048
pbc_eco,cell_area_um2,508254
pbc_eco,core_area_um2,6.90662e+06
pbc_eco,die_area_um2,6.96778e+06
pbc_eco,excepted_endpoints,5058
pbc_eco,exceptions,12
pbc_eco,hold_slack_ns,0.086559
pbc_eco,max_delays_ns,49
pbc_eco,period_ns,9.042
pbc_eco,power_mw,293.557
pbc_eco,setup_slack_ns,0.211293
pbc_eco,synth_cells,31732
pbc_eco,timed_endpoints,67708
pbc_eco,wire_length_um,4.61414e+06
pbc_slice,bench_latency_cycles,9
pbc_slice,bench_subframe_cycles,2048
pbc_slice,cell_area_um2,191243
pbc_slice,core_area_um2,269441
pbc_slice,die_area_um2,282445
pbc_slice,excepted_endpoints,2328
pbc_slice,exceptions,8
pbc_slice,hold_slack_ns,0.111227
pbc_slice,max_delays_ns,9
pbc_slice,period_ns,9.042
pbc_slice,power_mw,23.6347
pbc_slice,setup_slack_ns,0.467915
pbc_slice,synth_cells,15151
pbc_slice,timed_endpoints,19113
pbc_slice,wire_length_um,681859
