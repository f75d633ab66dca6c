source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/overflow.tcl
open_stage_corners cts_repair

# GLOBAL ROUTE
# Signals on met1 to met5, clock trunks on met3 to met5, with the same reserve on met1 and met2 as
# the placed layout's first global route.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4-met5 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_report_file $level_dir/reports/route_global_congestion.rpt

# REPAIR ON ROUTED WIRES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.3
# Hold keeps only the floor here. With 0.1 ns the repair put about 800 buffers on the pixel inputs
# into the slices, whose misses were under 0.04 ns, and they crowded the pin band below the slices
# until the incremental route stopped (633% of the tracks near x = 1228 um). The repair after
# routing times sign-off's own extraction and mends what is left.
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental

# The repair's buffers were routed around the standing wires, which left more edges over
# capacity than a route of the whole design does. The guides come from a fresh route.
file delete $level_dir/reports/route_global_congestion.rpt
global_route -congestion_report_file $level_dir/reports/route_global_congestion.rpt -allow_congestion

# ANTENNAS
# Diodes with 30% margin on the ratios, since detailed routes come out longer than the guides.
# The SRAMs' and slices' inputs carry a gate area in their views, so their nets are repaired too.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas -report_file $level_dir/reports/route_global_antenna.rpt
check_placement

estimate_parasitics -global_routing
report_stage route_global
report_route_overflow route_global $level_dir/reports/route_global_congestion.rpt
save_stage route_global
