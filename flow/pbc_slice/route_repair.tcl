source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/routed_edit.tcl
open_stage_corners route_detail
set untouchable [untouchable_cells]

# TIMING ON EXTRACTED WIRES
# The estimates before routing miss the extracted delays by up to 0.3 ns on the slow corner's
# worst paths, so setup and hold are repaired once more on the routed wires.
extract_corners route_repair
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
# The extraction is sign-off's, so the margins are the floors of the clock plan with a little
# in hand for the nets that the edit routes again.
set setup_target 0.2
set hold_target 0.05
begin_routed_edit
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing -setup -setup_margin [expr {$setup_target + 0.05}]
repair_timing -hold -hold_margin [expr {$hold_target + 0.02}]

# POWER RECOVERY
recover_power [expr {$setup_target + 0.03}] [expr {$setup_target + 0.25}]
repair_timing -hold -hold_margin [expr {$hold_target + 0.02}]
repair_design
end_routed_edit $level_dir/reports/route_repair_drc.rpt
check_antennas -report_file $level_dir/reports/route_repair_antenna.rpt

# CLOSING ROUNDS
# The nets that were routed again can come out longer than the repair assumed. Each round times
# the extracted layout again and repairs what keeps less than the floors.
for {set round 1} {1} {incr round} {
    extract_corners route_repair
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "closing round %d: setup %.3f ns, hold %.3f ns" $round $setup $hold]
    if {($setup >= $setup_target && $hold >= $hold_target) || $round > 3} break
    begin_routed_edit
    repair_timing -setup -setup_margin [expr {$setup_target + 0.05}]
    repair_timing -hold -hold_margin [expr {$hold_target + 0.02}]
    repair_design
    end_routed_edit $level_dir/reports/route_repair_drc.rpt
    check_antennas -report_file $level_dir/reports/route_repair_antenna.rpt
}
if {$setup < 0.0 || $hold < 0.0} {
    error "timing missed after three closing rounds: setup $setup ns, hold $hold ns"
}
check_untouched $untouchable

report_stage route_repair
save_stage route_repair
check_route $level_dir/reports/route_repair_drc.rpt
