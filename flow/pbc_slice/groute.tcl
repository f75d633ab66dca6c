source flow/common/setup.tcl
open_stage place

# GLOBAL ROUTE
# The slice routes on met1 to met4. Capacity taken off met1 and met2 leaves room for the pins of
# dense cells and the rails' vias, where the detailed router needs it.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
global_route -allow_congestion -congestion_report_file $level_dir/reports/groute_congestion.rpt

# REPAIR ON ROUTED WIRES
# The routes load nets more than the placement's estimate, so slew and setup are repaired again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_stage groute
save_stage groute
