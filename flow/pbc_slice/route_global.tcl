source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/overflow.tcl
open_stage_corners cts_repair

# GLOBAL ROUTE
# Signals on met1 to met4, clock trunks on met3 and met4. Some capacity is taken off met1 and met2
# for dense pins and the rails' vias, though less than before the tree: with more, a few edges
# overflowed at this density and the detailed router needed no such reserve.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Without -allow_congestion the router stops the stage on any overflow, in this route and in the
# incremental update below, so the report of this route gives the stage's count.
file delete $level_dir/reports/route_global_congestion.rpt
global_route -congestion_report_file $level_dir/reports/route_global_congestion.rpt

# REPAIR ON ROUTED WIRES
# Extraction still takes about 0.2 ns of setup off these estimates.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.1
# Hold buffers on the feedthrough's port inputs can land at the port end of a 300 um net and break
# the slew limit there, so slew is repaired once more.
repair_design
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes with 30% margin on the ratios, since detailed routes come out longer than the guides
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas -report_file $level_dir/reports/route_global_antenna.rpt
check_placement

estimate_parasitics -global_routing
report_stage route_global
report_route_overflow route_global $level_dir/reports/route_global_congestion.rpt
save_stage route_global
