lassign $argv flat_dir modes corners
set level pbc
set failures 0

# A miss whose key (flat_LEVEL_CHECK_MODE_CORNER, where a row may hold * for any part) stands in
# tb/pending is reported as pending.
set pending {}
if {[file exists tb/pending]} {
    set channel [open tb/pending]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*([^#\s]\S*)} $line -> key]} { lappend pending $key }
    }
    close $channel
}

set results {}
proc listed {key} {
    foreach pattern $::pending {
        if {[string match $pattern $key]} {
            return 1
        }
    }
    return 0
}

proc result {name run ok text} {
    set key "flat_${::level}_${name}_$run"
    if {$ok} {
        lappend ::results "pass  $name $run: $text"
    } elseif {[listed $key]} {
        lappend ::results "PENDING  $name $run: $text (listed as $key)"
    } else {
        incr ::failures
        lappend ::results "FAIL  $name $run: $text (key $key)"
    }
}

# Targets of the clock trees and the slack floors (specification, Clock distribution): the latest
# clock arrival at a register or SRAM and the skew across both levels, by corner, and the setup and
# hold slack that every mode keeps.
set tree_targets {ss_100C_1v60 {insertion 4.0 skew 0.41} ff_n40C_1v95 {skew 0.15}}
set setup_floor 0.20
set hold_floor 0.05

# Release bounds on the same figures: a miss fails whatever tb/pending lists, so that the trees
# cannot grow past them while the plan's targets stay open.
set tree_bounds {ss_100C_1v60 {insertion 4.4 skew 0.65} ff_n40C_1v95 {skew 0.22}}

proc bound {name run ok text} {
    if {$ok} {
        lappend ::results "pass  $name bound $run: $text"
    } else {
        incr ::failures
        lappend ::results "FAIL  $name bound $run: $text (release bound)"
    }
}

proc span {times} {
    format "%.2f-%.2f" [lindex $times 0] [lindex $times 2]
}

# TABLE
set groups {top u_slice0 u_slice1 u_slice2 u_slice3 sram}
set format "%-6s %-13s %7s %7s %9s [join [lrepeat [llength $groups] %11s]] %6s %10s"
set lines [list [format $format mode corner setup hold violating {*}$groups skew "clock slew"]]
set paths {}
set crossing_lines {}
set reset_lines {}
set balance {}
foreach mode $modes {
    foreach corner $corners {
        set run ${mode}_$corner
        set file $flat_dir/reports/$run.figures
        if {![file exists $file]} {
            result session $run 0 "no figures, see $flat_dir/logs/$run.log"
            continue
        }
        set channel [open $file]
        set figures [dict create {*}[read $channel]]
        close $channel

        lassign [dict get $figures setup] setup setup_start setup_end setup_count
        lassign [dict get $figures hold] hold hold_start hold_end hold_count
        lassign [dict get $figures slew] limit slew slew_pin over_count over
        set arrival [dict get $figures arrival]
        lappend lines [format $format $mode $corner [format %.3f $setup] [format %.3f $hold] $setup_count/$hold_count \
            {*}[lmap group $groups { span [dict get $arrival $group] }] [format %.3f [dict get $figures skew]] [format %.3f $slew]]
        lappend paths [format "%-6s %-13s setup %7.3f  %s to %s" $mode $corner $setup $setup_start $setup_end]
        lappend paths [format "%-6s %-13s hold  %7.3f  %s to %s" $mode $corner $hold $hold_start $hold_end]

        result setup $run [expr {$setup >= 0}] [format "%.3f ns, %d violating endpoints" $setup $setup_count]
        result hold $run [expr {$hold >= 0}] [format "%.3f ns, %d violating endpoints" $hold $hold_count]
        result setup_floor $run [expr {$setup >= $setup_floor}] [format "%.3f ns against %.2f ns" $setup $setup_floor]
        result hold_floor $run [expr {$hold >= $hold_floor}] [format "%.3f ns against %.2f ns" $hold $hold_floor]
        set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex [dict get $arrival $group] 2}]]
        if {[dict exists $tree_targets $corner]} {
            set targets [dict get $tree_targets $corner]
            if {[dict exists $targets insertion]} {
                result insertion $run [expr {$latest <= [dict get $targets insertion]}] \
                    [format "latest clock arrival %.3f ns against %.2f ns" $latest [dict get $targets insertion]]
            }
            result skew $run [expr {[dict get $figures skew] <= [dict get $targets skew]}] \
                [format "%.3f ns against %.2f ns" [dict get $figures skew] [dict get $targets skew]]
        }
        if {[dict exists $tree_bounds $corner]} {
            set bounds [dict get $tree_bounds $corner]
            if {[dict exists $bounds insertion]} {
                bound insertion $run [expr {$latest <= [dict get $bounds insertion]}] \
                    [format "latest clock arrival %.3f ns against %.2f ns" $latest [dict get $bounds insertion]]
            }
            bound skew $run [expr {[dict get $figures skew] <= [dict get $bounds skew]}] \
                [format "%.3f ns against %.2f ns" [dict get $figures skew] [dict get $bounds skew]]
        }
        set unconstrained [dict get $figures unconstrained]
        result unconstrained $run [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"
        set named [join [lmap entry $over { format "%s (%.3f)" [lindex $entry 1] [lindex $entry 0] }] ", "]
        if {$over_count > [llength $over]} {
            append named ", and [expr {$over_count - [llength $over]}] more in $flat_dir/reports/$run.rpt"
        }
        set text [format "worst %.3f ns at %s, limit %s ns" $slew $slew_pin $limit]
        if {$over_count} {
            append text ", $over_count pins over: $named"
        }
        result clock_slew $run [expr {$over_count == 0}] $text

        # Clock balance, paths between the levels and the slices' reset, reported without a limit
        set missing [lmap key {slice_clock crossing slice_reset} { if {[dict exists $figures $key]} continue; set key }]
        if {[llength $missing]} {
            result figures $run 0 "no [join $missing {, }] in $file"
            continue
        }
        if {![dict exists $balance $corner]} {
            dict set balance $corner [list $mode $arrival [dict get $figures skew] [dict get $figures slice_clock]]
        }
        dict for {class checks} [dict get $figures crossing] {
            lassign [dict get $checks setup] setup_slack setup_launch setup_capture
            lassign [dict get $checks hold] hold_slack hold_launch hold_capture
            lappend crossing_lines [format "%-6s %-13s %-15s %7.3f %7.3f %7.3f %7.3f" $mode $corner $class $setup_slack \
                [expr {$setup_capture - $setup_launch}] $hold_slack [expr {$hold_capture - $hold_launch}]]
        }
        set reset [dict get $figures slice_reset]
        lappend reset_lines [format "%-6s %-13s [join [lrepeat [dict size $reset] %17s]]" $mode $corner \
            {*}[lmap {slice fields} $reset { format "%.3f / %s" [lindex $fields 0] [lindex $fields 4] }]]
    }
}

# CLOCK BALANCE
# Late clock arrival per group at each corner, from the first mode that gave figures, since the
# modes differ only on data pins. Offsets count from the mean of the top's registers.
set clock_lines {}
dict for {corner entry} $balance {
    lassign $entry mode arrival skew slice_clock
    set top_mean [lindex [dict get $arrival top] 1]
    lappend clock_lines "$corner ($mode)"
    lappend clock_lines [format "  %-10s %6s %7s %7s %7s %7s %7s" group pins min mean max spread "to top"]
    foreach group $groups {
        lassign [dict get $arrival $group] earliest mean latest count
        lappend clock_lines [format "  %-10s %6d %7.3f %7.3f %7.3f %7.3f %+7.3f" $group $count $earliest $mean $latest \
            [expr {$latest - $earliest}] [expr {$mean - $top_mean}]]
    }
    lappend clock_lines [format "  skew across the levels %.3f" $skew]
    dict for {slice fields} $slice_clock {
        lassign $fields pin_arrival slew own_min own_mean own_max view_late
        lappend clock_lines [format "  %s: clock pin %.3f, own tree %.3f mean (%.3f-%.3f), view %.3f" $slice $pin_arrival \
            $own_mean $own_min $own_max $view_late]
    }
}

# REPORT
set text "Flat timing of $level in ns. Each group's span is the late clock arrival at its clock pins.\n\n"
append text [join $lines \n]
append text "\n\nWorst paths\n" [join $paths \n]
append text "\n\nClock balance\n" [join $clock_lines \n]
append text "\n\nPaths between the levels: worst slack and the skew it sees (capture less launch)\n"
append text [format "%-6s %-13s %-15s %7s %7s %7s %7s\n" mode corner class setup skew hold skew] [join $crossing_lines \n]
append text "\n\nWorst path through each slice's rst_n, and past its synchronizer\n"
append text [format "%-6s %-13s %17s %17s %17s %17s\n" mode corner u_slice0 u_slice1 u_slice2 u_slice3] [join $reset_lines \n]
append text "\n\n" [join $results \n]
append text [expr {$failures ? "\nFLAT TIMING FAIL" : "\nFLAT TIMING PASS"}]
set channel [open $flat_dir/summary.rpt w]
puts $channel $text
close $channel
puts $text
exit [expr {$failures > 0}]
