source flow/common/setup.tcl

# One corner and one mode a session, so that no view takes another corner's delays and no mode's
# constraints mix with another's
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
set work $handoff/work
file mkdir $work
set kind [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
read_libraries $kind
read_db $level_dir/final.odb
set ::clock_tree_built 1

# MODEL CONSTRAINTS
# The mode's constraints, with the files that they source in place, but without set_driving_cell.
# A driving cell at a port can add its delay to every arc of the timing model, so the driving cells
# are applied only after the model is written.
proc model_constraints {file} {
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    set kept {}
    foreach line $lines {
        set words [string trim $line]
        if {[regexp {^source (constraints/\S+)$} $words -> sourced]} {
            lappend kept {*}[model_constraints $sourced]
        } elseif {[string match "set_driving_cell *" $words]} {
            lappend ::driving_cells $words
        } else {
            lappend kept $line
        }
    }
    return $kept
}
set driving_cells {}
set model_sdc $work/${level}_${mode}_$corner.model.sdc
set out [open $model_sdc w]
puts $out [join [model_constraints constraints/${level}_$mode.sdc] \n]
close $out
if {![llength $driving_cells]} {
    error "constraints/${level}_$mode.sdc sets no driving cell"
}
read_sdc $model_sdc

# PARASITICS
set spef $work/${level}_${mode}_$corner.spef
extract_layout [list $kind $spef]
read_spef $spef

# TIMING MODEL
write_timing_model -library_name ${level}_${mode}_$corner $handoff/${level}_${mode}_$corner.lib

# RESOLVED CONSTRAINTS
# The mode's constraints as the timer resolved them at this corner, where the port budgets count
# from this corner's clock arrival, so that the integrator needs none of the project's own files.
foreach command $driving_cells {
    eval $command
}
write_sdc -no_timestamp $handoff/${level}_${mode}_$corner.sdc
if {$mode ne "func"} {
    file delete $spef
    exit
}
file rename -force $spef $handoff/${level}_$corner.spef

# CLOCK
# Insertion delay at this corner, the slices' own trees included as their timing views give them
set report $work/${level}_clock_$corner.rpt
set channel [open $report w]
puts $channel "clk at $corner, $mode constraints, extracted wires"
close $channel
report_clock_latency -include_internal_latency -digits 3 >> $report

# ABSTRACT
# The top routes on every layer up to met5 over its whole outline.
if {$kind eq "slow"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach name {met1 met2 met3 met4 met5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
}
