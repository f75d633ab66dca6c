source flow/common/setup.tcl
source flow/common/overflow.tcl
open_stage final

# GLOBAL ROUTE FROM SCRATCH
# A count only: the final layout without fill is routed globally anew, with the layer ranges and
# adjustments of the base's global route stage, and nothing is saved. COUNT_REPORT takes one line.
remove_fillers
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4-met5 0.05
set congestion $::env(COUNT_REPORT).congestion
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion
lassign [route_overflow $congestion] edges tracks
set channel [open $::env(COUNT_REPORT) w]
puts $channel "global route from scratch of $level_dir/final.odb: $tracks tracks over capacity on $edges gcell edges"
close $channel
