source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/routed_edit.tcl
open_stage_corners final

# TIMING BEFORE
extract_corners eco
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# EDITS
# The netlist edits of ECO_EDITS, given as a Tcl file of odb or netlist commands, then a repair of
# what they leave failing. Cells move only where they are new or resized.
begin_routed_edit
if {$::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing -setup
repair_timing -hold -hold_margin 0.05
end_routed_edit $level_dir/reports/eco_drc.rpt
check_antennas -report_file $level_dir/reports/eco_antenna.rpt

# FILL AND OUTPUTS
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
save_stage eco
save_def eco
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $level_dir/eco.v.tmp
file rename -force $level_dir/eco.v.tmp $level_dir/eco.v

extract_corners eco
report_stage eco
check_route $level_dir/reports/eco_drc.rpt
