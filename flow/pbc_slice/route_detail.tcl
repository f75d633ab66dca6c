source flow/common/setup.tcl
source flow/common/routed_edit.tcl
set ::clock_tree_built 1
open_stage route_global

# DETAILED ROUTE
# The router's own check ends the run. The database is saved either way, and the stage fails on
# any violation or unrouted net.
set_routing_layers -signal met1-met4 -clock met3-met4
set_thread_count $::env(THREADS)
detailed_route \
    -bottom_routing_layer met1 \
    -top_routing_layer met4 \
    -output_drc $level_dir/reports/route_detail_drc.rpt \
    -verbose 1
check_antennas -report_file $level_dir/reports/route_detail_antenna.rpt

save_stage route_detail
check_route $level_dir/reports/route_detail_drc.rpt
