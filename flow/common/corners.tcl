# Slow and fast corners in one session, so that a repair sees setup and hold at once. The stage
# is timed with its clock tree, so the port budgets take their reference pin from it. Blocks
# with a view for each corner name them in MACRO_LIBS_SLOW and MACRO_LIBS_FAST.
proc open_stage_corners {stage} {
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner $::env(LIB_[string toupper $corner])
        set views $::env(MACRO_LIBS)
        if {[info exists ::env(MACRO_LIBS_[string toupper $corner])]} {
            set views $::env(MACRO_LIBS_[string toupper $corner])
        }
        foreach view $views {
            read_liberty -corner $corner $view
        }
    }
    read_db $::level_dir/$stage.odb
    set ::clock_tree_built 1
    read_constraints
}
