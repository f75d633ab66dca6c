set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
file mkdir $level_dir/reports
set_thread_count $::env(THREADS)

proc read_libraries {corner} {
    read_liberty $::env(LIB_[string toupper $corner])
    foreach view $::env(MACRO_LIBS) {
        read_liberty $view
    }
}

proc read_kit_lefs {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::env(PLATFORM)/setRC.tcl
}

# EXTRACTION
# The layout program's own extractor gave the slice 10% more wire capacitance than sign-off's
# from the same rules, and a tenth of its via3 resistance, so repair sized cells against heavier
# wires than sign-off sees. The layout goes out as DEF to the open extractor instead, with the
# rules and cut resistance that sign-off uses, and each corner's SPEF comes back. RUNS holds
# pairs of corner kind and SPEF file.
proc extract_layout {runs} {
    set base [file rootname [lindex $runs 1]]
    write_def $base.extract.def
    set pairs {}
    foreach {kind spef} $runs {
        lappend pairs $::env(RC_RULES_[string toupper $kind]) $spef
    }
    exec env EXTRACT_DEF=$base.extract.def EXTRACT_RUNS=$pairs \
        openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/common/extraction.tcl \
        > $base.extract.log 2>@1
    file delete $base.extract.def
}

proc open_stage {stage} {
    read_libraries slow
    read_db $::level_dir/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    write_db $::level_dir/$stage.odb.tmp
    file rename -force $::level_dir/$stage.odb.tmp $::level_dir/$stage.odb
}

proc save_def {stage} {
    write_def $::level_dir/$stage.def.tmp
    file rename -force $::level_dir/$stage.def.tmp $::level_dir/$stage.def
}

# Cell area over the core, taps and buffers included, in percent
proc core_utilization {} {
    set block [ord::get_db_block]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    return [expr {100.0 * $area / $core_area}]
}

proc report_stage {stage} {
    set report $::level_dir/reports/$stage.rpt
    set channel [open $report w]
    puts $channel "utilization [format %.1f [core_utilization]] %"
    puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
    close $channel
    report_design_area >> $report
    report_worst_slack -max -digits 3 >> $report
    report_tns -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
    report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
    report_checks -path_delay min -digits 3 >> $report
    puts [exec cat $report]
}
