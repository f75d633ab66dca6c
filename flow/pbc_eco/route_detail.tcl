source flow/common/setup.tcl
source flow/common/routed_edit.tcl
set ::clock_tree_built 1
# The ECO's stage: the routed base with the ECO's edits, its incremental global route and the
# wires of its changed nets destroyed
open_stage eco

# DETAILED ROUTE
# The router's own check ends the run. The database is saved either way, and the stage fails on
# any violation or unrouted net.
set_routing_layers -signal met1-met5 -clock met3-met5
detailed_route \
    -bottom_routing_layer met1 \
    -top_routing_layer met5 \
    -output_drc $level_dir/reports/route_detail_drc.rpt \
    -verbose 1

# ANTENNAS ON THE DETAILED ROUTES
# A wire that comes out much longer than its guide can still break a ratio, as a met2 run into a
# slice's lane pin did. Such nets are repaired on their detailed routes, and the router then
# mends what the repair touched.
if {[check_antennas] > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2
    detailed_route \
        -bottom_routing_layer met1 \
        -top_routing_layer met5 \
        -output_drc $level_dir/reports/route_detail_drc.rpt \
        -verbose 1
}
check_antennas -report_file $level_dir/reports/route_detail_antenna.rpt

save_stage route_detail
check_route $level_dir/reports/route_detail_drc.rpt
