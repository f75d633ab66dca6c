# EDITS OF A ROUTED LAYOUT
# Timing repair or netlist edits on a routed database. Each corner is timed on its own extraction,
# the edited cells alone are legalized, and only the nets whose pins changed or moved are routed
# again.

# Max rules for the slow corner, min rules for the fast one
proc extract_corners {name} {
    extract_layout [list slow $::level_dir/${name}_slow.spef fast $::level_dir/${name}_fast.spef]
    foreach corner {slow fast} {
        read_spef -corner $corner $::level_dir/${name}_$corner.spef
    }
}

proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}

proc begin_routed_edit {} {
    remove_fillers
    set ::routed_edit_before [instance_states]
    global_route -start_incremental
}

proc end_routed_edit {report {top_layer met4}} {
    set block [ord::get_db_block]

    # Unchanged cells are locked while the new and resized ones are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::routed_edit_before $name]} continue
        lassign [dict get $::routed_edit_before $name] master location orient status
        if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
            if {$status in {PLACED LOCKED}} {
                $inst setPlacementStatus LOCKED
                lappend locked [list $inst $status]
            }
        }
    }
    detailed_placement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    check_placement

    # Nets of every new, moved or resized cell, and of removed ones, lose their wires.
    set after [instance_states]
    set touched {}
    dict for {name state} $after {
        if {[dict exists $::routed_edit_before $name] && [lrange [dict get $::routed_edit_before $name] 0 2] eq [lrange $state 0 2]} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach name [dict keys $::routed_edit_before] {
        if {![dict exists $after $name]} {
            puts "routed edit: $name removed"
        }
    }
    set rewired 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    puts "routed edit: [dict size $touched] nets touched, $rewired routed again"
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer met1 \
        -top_routing_layer $top_layer \
        -output_drc $report \
        -verbose 1
}

# Downsizes cells where setup slack allows. Alone, the recovery overshot its margin by 0.03 to
# 0.06 ns on the slice and was then taken back whole, so the cells of every path with less than
# PROTECT ns of setup slack are held dont_touch through it and released after. Cells that were
# dont_touch before, such as the clock tree's, stay so.
proc recover_power {margin protect} {
    set block [ord::get_db_block]
    set held {}
    foreach end [find_timing_paths -path_delay max -slack_max $protect -group_path_count 1000000 -endpoint_path_count 5] {
        foreach point [get_property $end points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq ""} continue
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    puts "power recovery: [llength $held] cells on paths under $protect ns held"
    repair_timing -recover_power 100 -setup_margin $margin
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}

# Cells marked dont_touch, the clock trees' among them, with their masters
proc untouchable_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            dict set cells [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $cells
}

# Fails where a repair removed, resized or unmarked one of the cells that were dont_touch before.
proc check_untouched {before} {
    set after [untouchable_cells]
    set changed {}
    dict for {name master} $before {
        if {![dict exists $after $name] || [dict get $after $name] ne $master} {
            lappend changed $name
        }
    }
    if {[llength $changed]} {
        error "[llength $changed] dont_touch cells were changed by repair: [lrange $changed 0 9]"
    }
    puts "dont_touch: [dict size $before] cells unchanged"
}

# Fails on any violation that the detailed router left in its report, and on signal nets with
# more than one pin and no wire.
proc check_route {report} {
    if {[file size $report] > 0} {
        error "the detailed route left violations: $report"
    }
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    if {[llength $open]} {
        error "[llength $open] nets without wires: [lrange $open 0 9]"
    }
    puts "route: no violation, every net with two pins or more has wires"
}

# ANTENNA PINS
# The open router's antenna check of the session's layout, whose rules sign-off applies. Returns
# each violated gate pin as a pair of net and instance.
proc open_antenna_pins {stage} {
    save_def ${stage}_antenna
    set def $::level_dir/${stage}_antenna.def
    set report $::level_dir/reports/${stage}_antenna_open.rpt
    exec env ANTENNA_DEF=$def ANTENNA_REPORT=$report \
        openroad -no_init -no_splash -exit flow/common/antenna_check.tcl >@ stdout 2>@ stderr
    file delete $def
    set channel [open $report]
    set pins {}
    set net ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
            set net $name
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)/[^/\s]+\s} $line -> instance]} {
            set pin $instance
        } elseif {[string match *VIOLATED* $line] && $pin ne "" && [list $net $pin] ni $pins} {
            lappend pins [list $net $pin]
        }
    }
    close $channel
    return $pins
}
