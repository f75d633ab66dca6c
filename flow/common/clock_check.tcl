source flow/common/setup.tcl
source flow/common/clock_report.tcl

# One corner and one mode a session, on the final layout with extracted wires
set corner $::env(CORNER)
set mode $::env(MODE)
set kind [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
read_libraries $kind
read_db $level_dir/$::env(CHECK_STAGE).odb
set mode_sdc constraints/${level}_$mode.sdc
set ::clock_tree_built 1
read_sdc $mode_sdc
set spef $level_dir/reports/clocks_${mode}_$corner.spef
extract_layout [list $kind $spef]
read_spef $spef

# CLOCK TREE
set limit [clock_slew_limit $mode_sdc]
if {$limit eq ""} {
    error "$mode_sdc sets no slew limit"
}
set report $level_dir/reports/clocks_${mode}_$corner.rpt
set over [report_clock_tree $report $limit "$mode mode, $corner, extracted"]
report_clock_skew -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
if {[llength $over]} {
    error "[llength $over] clock-tree pins over the slew limit of $limit ns in $mode mode at $corner"
}
