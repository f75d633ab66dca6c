lassign $argv flat_dir modes corners
set level pbc
set failures 0

# A miss whose key (flat_LEVEL_CHECK_MODE_CORNER) stands in signoff/pending is reported as pending.
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*([^#\s]\S*)} $line -> key]} { lappend pending $key }
    }
    close $channel
}

set results {}
proc result {name run ok text} {
    set key "flat_${::level}_${name}_$run"
    if {$ok} {
        lappend ::results "pass  $name $run: $text"
    } elseif {$key in $::pending} {
        lappend ::results "PENDING  $name $run: $text (listed as $key)"
    } else {
        incr ::failures
        lappend ::results "FAIL  $name $run: $text (key $key)"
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
    }
}

# REPORT
set text "Flat timing of $level in ns. Each group's span is the late clock arrival at its clock pins.\n\n"
append text [join $lines \n]
append text "\n\nWorst paths\n" [join $paths \n] "\n\n" [join $results \n]
append text [expr {$failures ? "\nFLAT TIMING FAIL" : "\nFLAT TIMING PASS"}]
set channel [open $flat_dir/summary.rpt w]
puts $channel $text
close $channel
puts $text
exit [expr {$failures > 0}]
