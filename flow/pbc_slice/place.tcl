source flow/common/setup.tcl
source flow/common/scan.tcl
open_stage floorplan

# FIRST PLACEMENT
# Only to find where the flops go, so that the chains follow them
set density 0.68
global_placement -density $density

# SCAN CHAINS
# No chain may end on the reset synchronizer's first stage.
stitch_scan_chains 4 scan_in scan_out {} 20.0 0 {{u_reset_sync.stages\\\[0\\\]*}}

# SPARE CELLS
# Fixed clusters over the whole slice, since its registers fill it, placed before the cells are
# spread so that each cluster stays whole. The rows stand off the band of the clock spine along
# the slice's middle, where the global route is fullest.
source flow/common/spares.tcl
place_spare_clusters 120 1 {0 100 220 320}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $density

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# SPARE COVERAGE
cover_spare_gaps 120
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
save_def place
