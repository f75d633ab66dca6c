name,figure,value
pbc_slice,cell_area_um2,190266
pbc_slice,core_area_um2,274168
pbc_slice,die_area_um2,287232
pbc_slice,excepted_endpoints,0
pbc_slice,exceptions,6
pbc_slice,hold_slack_ns,0.112244
pbc_slice,period_ns,9.042
pbc_slice,setup_slack_ns,0.408081
pbc_slice,synth_cells,15354
pbc_slice,timed_endpoints,19095
pbc_slice,wire_length_um,698199
