# Slow and fast corners in one session, so that a repair sees setup and hold at once. The stage
# is timed with its clock tree, so the port budgets take their reference pin from it.
proc open_stage_corners {stage} {
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner $::env(LIB_[string toupper $corner])
        foreach view $::env(MACRO_LIBS) {
            read_liberty -corner $corner $view
        }
    }
    read_db $::level_dir/$stage.odb
    set ::clock_tree_built 1
    read_constraints
}
