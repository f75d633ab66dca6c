source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/routed_edit.tcl
open_stage_corners route_detail

# TIMING ON EXTRACTED WIRES
# The estimates before routing miss the extracted delays by up to 0.3 ns on the slow corner's
# worst paths, so setup and hold are repaired once more on the routed wires.
extract_corners route_repair
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
begin_routed_edit
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
repair_design
end_routed_edit $level_dir/reports/route_repair_drc.rpt
check_antennas -report_file $level_dir/reports/route_repair_antenna.rpt

extract_corners route_repair
report_stage route_repair
save_stage route_repair
check_route $level_dir/reports/route_repair_drc.rpt
