source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/routed_edit.tcl
open_stage_corners route_detail

# TIMING ON EXTRACTED WIRES
extract_corners route_repair
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
begin_routed_edit
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05

# SLEW AFTER THE HOLD BUFFERS
# Weak hold buffers in front of the SRAMs' address pins broke the slew limit at sign-off, which
# read it 0.18 ns slower than this extraction. Slew keeps a quarter of its limit in hand. The
# nets that the edit routes again can lose 0.1 ns of setup, as a long settings wire into slice 0
# did, so setup is repaired once more with that margin.
repair_design -slew_margin 25
repair_timing -setup -setup_margin 0.15
end_routed_edit $level_dir/reports/route_repair_drc.rpt met5
check_antennas -report_file $level_dir/reports/route_repair_antenna.rpt

extract_corners route_repair
report_stage route_repair
save_stage route_repair
check_route $level_dir/reports/route_repair_drc.rpt
