source flow/common/setup.tcl

# One corner and one mode a session, so that no view takes another corner's delays and no mode's
# constraints mix with another's
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
set kind [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
read_libraries $kind
read_db $level_dir/final.odb
set ::clock_tree_built 1

# CONSTRAINTS
# The mode's constraints as the timer resolved them at this corner, where the port budgets count
# from this corner's clock arrival, so that the integrator needs none of the project's own files.
read_sdc constraints/${level}_$mode.sdc
extract_parasitics -ext_model_file $::env(RC_RULES_[string toupper $kind])
write_spef $handoff/${level}_$corner.spef.$mode
read_spef $handoff/${level}_$corner.spef.$mode
write_sdc -no_timestamp $handoff/${level}_${mode}_$corner.sdc
if {$mode ne "func"} {
    file delete $handoff/${level}_$corner.spef.$mode
    exit
}
file rename -force $handoff/${level}_$corner.spef.$mode $handoff/${level}_$corner.spef

# TIMING VIEW
# Written from the functional constraints without the input driving cells, which would add the
# kit's port driver to every arc of the view.
foreach input [all_inputs] {
    set_drive 0 $input
}
write_timing_model -library_name ${level}_$corner $handoff/${level}_$corner.lib

# ABSTRACT AND NETLIST
# The top routes on every layer up to met5 over its whole outline.
if {$kind eq "slow"} {
    write_verilog $handoff/$level.v
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach name {met1 met2 met3 met4 met5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
}
