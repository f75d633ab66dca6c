# COLUMN OF EACH CELL
# Every standard cell belongs to the column that it serves (0 to 3) or to the shared control.
# Cells of the kept column modules and registers go by their names. Other cells go by the
# registers and blocks on both sides of their logic cone: a cell whose cone reaches one column
# alone joins it, and any other joins the control.
proc column_of_name {name} {
    if {[regexp {^u_(memories|map_control)\.u_column([0-3])/} $name -> unit column]} {
        return $column
    }
    if {[regexp {^u_packer\.u_group([0-3])/} $name -> column] || [regexp {^u_slice([0-3])$} $name -> column]} {
        return $column
    }
    return control
}

proc is_anchor {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string first / [$inst getName]] >= 0} {
        return 1
    }
    return [expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}]
}

# Column sets of every unanchored cell, spread from the anchors through the nets in one direction
proc spread_columns {anchors cells direction} {
    set from [expr {$direction eq "forward" ? "isOutputSignal" : "isInputSignal"}]
    set to [expr {$direction eq "forward" ? "isInputSignal" : "isOutputSignal"}]
    set sets [dict create]
    foreach inst $cells {
        dict set sets $inst {}
    }
    for {set pass 0} {$pass < 50} {incr pass} {
        set changed 0
        foreach inst $cells {
            set columns [dict get $sets $inst]
            foreach iterm [$inst getITerms] {
                if {![$iterm $from]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach other [$net getITerms] {
                    if {![$other $to]} continue
                    set neighbour [$other getInst]
                    if {[dict exists $anchors $neighbour]} {
                        set found [list [dict get $anchors $neighbour]]
                    } elseif {[dict exists $sets $neighbour]} {
                        set found [dict get $sets $neighbour]
                    } else {
                        continue
                    }
                    foreach column $found {
                        if {$column ni $columns} {
                            lappend columns $column
                            set changed 1
                        }
                    }
                }
            }
            dict set sets $inst $columns
        }
        if {!$changed} break
    }
    return $sets
}

proc cell_columns {} {
    set anchors [dict create]
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} continue
        if {[is_anchor $inst]} {
            dict set anchors $inst [column_of_name [$inst getName]]
        } else {
            lappend cells $inst
        }
    }
    set fanout [spread_columns $anchors $cells forward]
    set fanin [spread_columns $anchors $cells backward]
    set columns $anchors
    foreach inst $cells {
        set found [lsort -unique [concat [dict get $fanout $inst] [dict get $fanin $inst]]]
        dict set columns $inst [expr {[llength $found] == 1 ? [lindex $found 0] : "control"}]
    }
    return $columns
}

# REGION GUIDES
# Column c takes the x-range of its macros in row 1 from the top of the pin band to the middle
# of channel B, and that of its macros in row 2 above. Borders fall in the middle of the gaps
# between macros of different columns, and the outer columns reach the core's edges. The
# control takes the spine, the widest gap, from the pin band to the top of the core.
proc macro_column {inst} {
    regexp {u_sram_([am])([0-7])} [$inst getName] -> kind index
    return [expr {$kind eq "m" ? $index : $index / 2}]
}

proc column_spans {row core_left core_right} {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    set widest 0
    set spine 0
    for {set index 1} {$index < [llength $row]} {incr index} {
        set gap [expr {[[[lindex $row $index] getBBox] xMin] - [[[lindex $row $index-1] getBBox] xMax]}]
        if {$gap > $widest} {
            set widest $gap
            set spine $index
        }
    }
    set spans [dict create]
    set left $core_left
    for {set index 0} {$index < [llength $row]} {incr index} {
        set inst [lindex $row $index]
        set column [macro_column $inst]
        if {$index == [llength $row] - 1} {
            set right $core_right
        } elseif {$index + 1 == $spine} {
            set right [[$inst getBBox] xMax]
        } elseif {[macro_column [lindex $row $index+1]] != $column} {
            set right [expr {([[$inst getBBox] xMax] + [[[lindex $row $index+1] getBBox] xMin]) / 2}]
        } else {
            continue
        }
        dict lappend spans $column [list $left $right]
        set left [expr {$index + 1 == $spine ? [[[lindex $row $spine] getBBox] xMin] : $right}]
    }
    dict set spans control [list [list [[[lindex $row $spine-1] getBBox] xMax] [[[lindex $row $spine] getBBox] xMin]]]
    return $spans
}

# Parts of a box outside a cut, each as {left bottom right top}
proc box_less {box cut} {
    lassign $box x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        return [list $box]
    }
    set pieces {}
    if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
    set low [expr {max($y0, $cy0)}]
    set high [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} { lappend pieces [list $x0 $low $cx0 $high] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $low $x1 $high] }
    return $pieces
}

proc create_column_regions {pin_band_top} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set srams {}
    foreach inst [$block getInsts] {
        if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
            lappend srams $inst
        }
    }
    set lowest_top [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMax}]]
    set row1 {}
    set row2 {}
    foreach inst $srams {
        if {[[$inst getBBox] yMin] < $lowest_top} {
            lappend row1 $inst
        } else {
            lappend row2 $inst
        }
    }
    set row1_top [tcl::mathfunc::max {*}[lmap inst $row1 {[$inst getBBox] yMax}]]
    set row2_bottom [tcl::mathfunc::min {*}[lmap inst $row2 {[$inst getBBox] yMin}]]
    set middle [expr {($row1_top + $row2_bottom) / 2}]
    set lower [column_spans $row1 [$core xMin] [$core xMax]]
    set upper [column_spans $row2 [$core xMin] [$core xMax]]

    # Boxes of each guide as {left bottom right top}
    lassign [lindex [dict get $lower control] 0] spine_left spine_right
    set boxes [dict create control [list [list $spine_left $pin_band_top $spine_right [$core yMax]]]]
    foreach column {0 1 2 3} {
        set column_boxes {}
        foreach span [dict get $lower $column] {
            lappend column_boxes [list [lindex $span 0] $pin_band_top [lindex $span 1] $middle]
        }
        foreach span [dict get $upper $column] {
            lappend column_boxes [list [lindex $span 0] $middle [lindex $span 1] [$core yMax]]
        }
        dict set boxes $column $column_boxes
    }

    # A spine narrower than the control's cells widens its guide in channels A and B to
    # TOP_CONTROL_WIDTH um about the spine's centre, and the columns beside it give way there.
    if {[info exists ::env(TOP_CONTROL_WIDTH)] && $::env(TOP_CONTROL_WIDTH) ne ""} {
        set units [$block getDbUnitsPerMicron]
        set centre [expr {($spine_left + $spine_right) / 2}]
        set half [expr {round($::env(TOP_CONTROL_WIDTH) * $units / 2)}]
        set row1_bottom [tcl::mathfunc::min {*}[lmap inst $row1 {[$inst getBBox] yMin}]]
        set row2_top [tcl::mathfunc::max {*}[lmap inst $row2 {[$inst getBBox] yMax}]]
        set widened [list [list [expr {$centre - $half}] $pin_band_top [expr {$centre + $half}] $row1_bottom] \
                          [list [expr {$centre - $half}] $row1_top [expr {$centre + $half}] $row2_bottom]]
        foreach column {0 1 2 3} {
            set kept {}
            foreach box [dict get $boxes $column] {
                set pieces [list $box]
                foreach cut $widened {
                    set pieces [concat {*}[lmap piece $pieces {box_less $piece $cut}]]
                }
                lappend kept {*}$pieces
            }
            dict set boxes $column $kept
        }
        dict set boxes control [concat [dict get $boxes control] $widened]
    }

    set groups [dict create]
    foreach column {0 1 2 3 control} {
        set region [odb::dbRegion_create $block column_$column]
        $region setRegionType EXCLUSIVE
        foreach box [dict get $boxes $column] {
            odb::dbBox_create $region {*}$box
        }
        dict set groups $column [odb::dbGroup_create $region column_$column]
    }

    set units [expr {double([$block getDbUnitsPerMicron])}]
    foreach column [dict keys $groups] {
        set area($column) 0.0
    }
    dict for {inst column} [cell_columns] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getGroup] ne "NULL"} continue
        [dict get $groups $column] addInst $inst
        set area($column) [expr {$area($column) + [$master getWidth] * [$master getHeight] / $units / $units}]
    }
    dict for {column group} $groups {
        puts [format "region guide of column %s: %d cells, %.0f um2" $column [llength [$group getInsts]] $area($column)]
    }
}

# New cells without a group, such as the scan chains' output buffers, join the region that
# holds them.
proc adopt_new_cells {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        foreach group [$block getGroups] {
            set region [$group getRegion]
            if {![string match column_* [$group getName]]} continue
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} break
        }
    }
}

# The guides only steer global placement. Repair and the clock tree then add cells anywhere.
proc remove_column_regions {} {
    foreach group [[ord::get_db_block] getGroups] {
        if {![string match column_* [$group getName]]} continue
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
}
