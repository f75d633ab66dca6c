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

estimate_parasitics -placement
report_stage place
save_stage place
save_def place
