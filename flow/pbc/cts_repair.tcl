source flow/common/setup.tcl
source flow/common/corners.tcl
open_stage_corners cts

# REPAIR WITH THE TREE
# Setup at the slow corner and hold at the fast one. Paths across the die lose up to 1 ns of setup
# from these estimates to global routes, hence the wide setup margin. The hold margin covers the
# step to extracted wires at the fast corner.
estimate_parasitics -placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_design
repair_timing -setup -setup_margin 0.5
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts_repair
save_stage cts_repair
