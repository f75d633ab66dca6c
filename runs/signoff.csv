name,figure,value
pbc,bench_latency_cycles,9
pbc,bench_subframe_cycles,2048
pbc,cell_area_um2,503888
pbc,core_area_um2,6.90662e+06
pbc,die_area_um2,6.96778e+06
pbc,excepted_endpoints,5058
pbc,exceptions,12
pbc,hold_slack_ns,0.095356
pbc,max_delays_ns,49
pbc,period_ns,9.042
pbc,power_mw,297.49
pbc,setup_slack_ns,0.189545
pbc,synth_cells,31417
pbc,timed_endpoints,67708
pbc,wire_length_um,4.56775e+06
pbc_slice,bench_latency_cycles,9
pbc_slice,bench_subframe_cycles,2048
pbc_slice,cell_area_um2,199066
pbc_slice,core_area_um2,269441
pbc_slice,die_area_um2,282445
pbc_slice,excepted_endpoints,2340
pbc_slice,exceptions,8
pbc_slice,hold_slack_ns,0.104929
pbc_slice,max_delays_ns,9
pbc_slice,period_ns,9.042
pbc_slice,power_mw,25.0238
pbc_slice,setup_slack_ns,0.375047
pbc_slice,synth_cells,15151
pbc_slice,timed_endpoints,19200
pbc_slice,wire_length_um,747722
