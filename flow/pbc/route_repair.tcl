source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/routed_edit.tcl
source flow/common/view_delays.tcl
source flow/common/clock_tree.tcl
source flow/pbc/blocks.tcl
open_stage_corners route_detail
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
extract_corners route_repair
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# CLOCK BALANCE
# The tree was balanced on placement estimates, and extraction slows its long trunk nets more than
# its short leaf nets. On extracted wires the branches get or lose clkbuf_2 cells in series again,
# as the tree stage chose them, in a routed edit. Routing the edited nets again moves arrivals by
# up to 0.3 ns, so up to three rounds follow one another until one changes nothing.
set balance_scenes [list \
    [list slow [lsearch -inline $::env(MACRO_LIBS_SLOW) *pbc_slice_ss_*.lib] 0.27 0.41] \
    [list fast [lsearch -inline $::env(MACRO_LIBS_FAST) *pbc_slice_ff_*.lib] 0.095 0.15]]
foreach round {1 2 3} {
    hold_clock_tree 0
    begin_routed_edit
    set changed [pad_branches [$block findInst clock_root] [clock_branches] $balance_scenes]
    end_routed_edit $level_dir/reports/route_repair_drc.rpt met5
    hold_clock_tree 1
    extract_corners route_repair
    if {$changed == 0} break
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
set untouchable [untouchable_cells]
begin_routed_edit
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05

# POWER RECOVERY
# The margins are those of the slice, 0.03 ns over the setup floor and cells held under 0.45 ns.
recover_power 0.23 0.45
repair_timing -hold -hold_margin 0.05

# SLEW AFTER THE HOLD BUFFERS
# Weak hold buffers in front of the SRAMs' address pins broke the slew limit at sign-off, which
# read it 0.18 ns slower than this extraction. Slew keeps a quarter of its limit in hand. The
# nets that the edit routes again can lose 0.1 ns of setup, as a long settings wire into slice 0
# did, so setup is repaired once more with that margin.
repair_design -slew_margin 25
repair_timing -setup -setup_margin 0.15
end_routed_edit $level_dir/reports/route_repair_drc.rpt met5

# Nets that a check_antennas report marks as violating
proc antenna_violations {report} {
    set channel [open $report]
    set nets {}
    set net ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
            set net $name
        } elseif {[string match *VIOLATED* $line] && $net ne "" && $net ni $nets} {
            lappend nets $net
        }
    }
    close $channel
    return $nets
}

# ANTENNAS LEFT BY THE ROUTER
# The detailed router can take a net into an SRAM up to a long met4 or met5 run, which the diodes
# of the global route's repair no longer cover. Such nets are found by this program's check and by
# the open router's, whose rules sign-off applies and which also fails long met4 runs that this
# one passes. Each gets a diode beside every block pin that it drives, and is routed again.
proc violating_nets {} {
    set report $::level_dir/reports/route_repair_antenna.rpt
    check_antennas -report_file $report
    set violating [antenna_violations $report]
    save_def route_repair_antenna
    set open_report $::level_dir/reports/route_repair_antenna_open.rpt
    exec env ANTENNA_DEF=$::level_dir/route_repair_antenna.def ANTENNA_REPORT=$open_report \
        openroad -no_init -no_splash -exit flow/common/antenna_check.tcl >@ stdout 2>@ stderr
    file delete $::level_dir/route_repair_antenna.def
    foreach name [antenna_violations $open_report] {
        if {$name ni $violating} {
            lappend violating $name
        }
    }
    return $violating
}

set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
proc repair_antennas_routed {} {
    for {set round 1} {1} {incr round} {
        set violating [violating_nets]
        if {![llength $violating]} return
        if {$round > 3} {
            error "antenna violations left after three rounds of diodes: $violating"
        }
        begin_routed_edit
        foreach name $violating {
            set net [$::block findNet $name]
            foreach iterm [$net getITerms] {
                if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] found x y
                set inst [odb::dbInst_create $::block $::diode antenna_diode_$::diodes]
                $inst setLocation [expr {int($x)}] [expr {int($y)}]
                $inst setPlacementStatus PLACED
                odb::dbITerm_connect [$inst findITerm DIODE] $net
                incr ::diodes
            }
        }
        puts "antenna repair, round $round: $::diodes diodes so far, on $violating"
        global_connect
        end_routed_edit $::level_dir/reports/route_repair_drc.rpt met5
    }
}
repair_antennas_routed

# CLOSING ROUNDS
# Nets that the edits above routed again can come out longer than the repair assumed: a path
# from the top into slice 3 lost 0.3 ns so. Each round times the extracted layout again and
# repairs what keeps less than the floors of the clock plan, 0.2 ns of setup and 0.05 ns of hold.
# Setup keeps 0.1 ns more. The port budgets count from a register of mean clock arrival, and the
# one that sign-off picks read the pixel inputs into the map control at +0.08 ns where this stage
# kept +0.2 ns (flat timing +0.11 ns).
set setup_target 0.3
set hold_target 0.05
for {set round 1} {1} {incr round} {
    extract_corners route_repair
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "closing round %d: setup %.3f ns, hold %.3f ns" $round $setup $hold]
    if {($setup >= $setup_target && $hold >= $hold_target) || $round > 3} break
    begin_routed_edit
    repair_timing -setup -setup_margin [expr {$setup_target + 0.05}]
    repair_timing -hold -hold_margin [expr {$hold_target + 0.02}]
    # A hold buffer far down a port's net left the port buffer's slew 0.16 ns over its limit
    # at sign-off, so slew is repaired again with the stage's margin.
    repair_design -slew_margin 25
    end_routed_edit $level_dir/reports/route_repair_drc.rpt met5
    repair_antennas_routed
}
if {$setup < 0.0 || $hold < 0.0} {
    error "timing missed after three closing rounds: setup $setup ns, hold $hold ns"
}
check_untouched $untouchable

report_stage route_repair
save_stage route_repair
check_route $level_dir/reports/route_repair_drc.rpt
