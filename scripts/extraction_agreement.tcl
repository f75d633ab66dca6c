# One mode and one library corner a session. The layout is timed twice in one timer, on the flow's
# SPEF as corner flow and on sign-off's as corner signoff, and the worst setup and hold slack of
# each must agree within the limit.
set limit 0.05
set mode $::env(AGREE_MODE)
set corner $::env(AGREE_CORNER)
set def $::env(AGREE_DEF)
set flow_spef $::env(AGREE_FLOW_SPEF)
set signoff_spef $::env(AGREE_SIGNOFF_SPEF)
set report $::env(AGREE_REPORT)
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Extraction agreement, $mode mode, $corner"
close $channel

proc note {text} {
    set channel [open $::report a]
    puts $channel $text
    close $channel
    puts $text
}

# INPUTS
set kind [dict get {ss_100C_1v60 slow ff_n40C_1v95 fast} $corner]
set library $::env(LIB_[string toupper $kind])
foreach file [list $def $flow_spef $signoff_spef $library constraints/$::env(LEVEL)_$mode.sdc] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "missing or empty: $file"
    }
}

# Both files must hold the same design and the same nets, or one would leave nets on estimates.
proc spef_nets {file} {
    set design ""
    set nets 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> name]} {
            set design $name
        } elseif {[string match {\*D_NET *} $line]} {
            incr nets
        }
    }
    close $channel
    if {$design ne $::env(LEVEL) || $nets == 0} {
        error "$file holds $nets nets of design '$design', not of $::env(LEVEL)"
    }
    return $nets
}
set flow_nets [spef_nets $flow_spef]
set signoff_nets [spef_nets $signoff_spef]
if {$flow_nets != $signoff_nets} {
    error "the flow's SPEF has $flow_nets nets and sign-off's $signoff_nets"
}

# LAYOUT AND TIMER
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $def
define_corners flow signoff
foreach name {flow signoff} {
    read_liberty -corner $name $library
    foreach view $::env(MACRO_LIBS) {
        read_liberty -corner $name $view
    }
}
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
read_spef -corner flow $flow_spef
read_spef -corner signoff $signoff_spef
note "layout: $def"
note "flow: $flow_spef"
note "signoff: $signoff_spef"
note "nets in each file: $flow_nets"

# SLACK
# The worst path of the whole partition, and the worst between its own registers, which no port
# budget sets.
proc worst_path {corner delay args} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        error "no $delay path at corner $corner [join $args]"
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set registers [all_registers]
set failed 0
note [format "\n%-8s %-10s %9s %9s %9s   %s" check paths flow signoff difference "worst path on sign-off's SPEF"]
foreach {check delay} {setup max hold min} {
    foreach {paths scope} [list all {} internal [list -from $registers -to $registers]] {
        lassign [worst_path flow $delay {*}$scope] flow_slack
        lassign [worst_path signoff $delay {*}$scope] signoff_slack start end
        set difference [expr {$flow_slack - $signoff_slack}]
        set verdict pass
        if {abs($difference) > $limit} {
            set verdict FAIL
            incr failed
        }
        note [format "%-8s %-10s %+9.3f %+9.3f %+9.3f   %s to %s, %s" $check $paths $flow_slack $signoff_slack $difference $start $end $verdict]
    }
}
if {$failed} {
    error "$failed worst slacks differ by more than $limit ns between the flow's and sign-off's extraction, see $report"
}
note "agreement within $limit ns"
