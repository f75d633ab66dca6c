source flow/common/setup.tcl

# One corner a session: with several loaded, a view can take another corner's delays.
set corner $::env(CORNER)
set views $level_dir/views
file mkdir $views
set kind [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
read_libraries $kind
read_db $level_dir/$::env(VIEWS_STAGE).odb

# TIMING VIEW
# The constraints go in without their set_driving_cell lines, which would add the slow library's
# port driver to every arc of the view. The project's own files that they source are copied in place.
proc flat_constraints {file} {
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    set kept {}
    foreach line $lines {
        set words [string trim $line]
        if {[regexp {^source (constraints/\S+)$} $words -> sourced]} {
            lappend kept {*}[flat_constraints $sourced]
        } elseif {![string match "set_driving_cell *" $words]} {
            lappend kept $line
        }
    }
    return $kept
}
set out [open $views/$level.views.sdc w]
puts $out [join [flat_constraints $::env(FLOW_SDC)] \n]
close $out

# The layout has its clock tree, so its arcs carry the tree's delays.
set ::clock_tree_built 1
read_sdc $views/$level.views.sdc
extract_layout [list $kind $views/${level}_$corner.spef]
read_spef $views/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# ABSTRACT
# The slice routes on met1 to met4 everywhere, so the abstract blocks those layers over the whole
# outline, also while the slice is only placed.
if {$kind eq "slow"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach name {met1 met2 met3 met4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $views/$level.abstract.lef
}
