# SPARE CLUSTERS
set spare_roles {
    flop0 sdfrtp_1 flop1 sdfrtp_1
    nand0 nand2_1 nand1 nand2_1 nand2 nand3_1 nor0 nor2_1 nor1 nor2_1
    aoi0 a21oi_1 oai0 o21ai_1 mux0 mux2_1 xnor0 xnor2_1
    inv0 inv_2 inv1 inv_2 inv2 inv_4 buf0 buf_4
    diode0 diode_2 diode1 diode_2
    tie conb_1
}
set spare_limit 150.0

proc is_register {inst} {
    expr {![string match spare_* [$inst getName]] && [regexp {^sky130_fd_sc_hd__(s|e|se)?df} [[$inst getMaster] getName]]}
}

# Register origins in um
proc register_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_register $inst]} {
            lassign [$inst getLocation] x y
            lappend places [expr {$x / $::dbu}] [expr {$y / $::dbu}]
        }
    }
    return $places
}

# Boxes in um that no cluster may stand in: macros and partitions with their halos and 20 um more,
# so that no cluster fills a narrow channel between them, and the named regions
proc blocked_boxes {regions} {
    set clearance 20.0
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left 0; set bottom 0; set right 0; set top 0
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set left [$halo xMin]; set bottom [$halo yMin]; set right [$halo xMax]; set top [$halo yMax]
        }
        lappend boxes [list [expr {([$box xMin] - $left) / $::dbu - $clearance}] [expr {([$box yMin] - $bottom) / $::dbu - $clearance}] \
            [expr {([$box xMax] + $right) / $::dbu + $clearance}] [expr {([$box yMax] + $top) / $::dbu + $clearance}]]
    }
    foreach region [$block getRegions] {
        if {[$region getName] ni $regions} continue
        foreach box [$region getBoundaries] {
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::dbu}}]
        }
    }
    return $boxes
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# A point inside a blocked box moves to the box's nearest edge, 10 um out, and is dropped if that
# is blocked or off the core too.
proc free_point {x y boxes core} {
    lassign $core cx0 cy0 cx1 cy1
    foreach box $boxes {
        if {![inside $x $y $box]} continue
        lassign $box x0 y0 x1 y1
        set moves [list [list [expr {$x - $x0}] [expr {$x0 - 10}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 10}] $y] \
            [list [expr {$y - $y0}] $x [expr {$y0 - 10}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 10}]]]
        foreach move [lsort -real -index 0 $moves] {
            lassign $move distance nx ny
            if {$nx < $cx0 || $nx > $cx1 - 30 || $ny < $cy0 || $ny > $cy1 - 16} continue
            set free 1
            foreach other $boxes {
                if {[inside $nx $ny $other]} { set free 0; break }
            }
            if {$free} { return [list $nx $ny] }
        }
        return {}
    }
    return [list $x $y]
}

proc near_register {x y registers distance} {
    foreach {rx ry} $registers {
        if {abs($rx - $x) + abs($ry - $y) <= $distance} { return 1 }
    }
    return 0
}

# Spans of fixed cells (taps) in each row, in database units
proc fixed_spans {} {
    set spans [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set ::spare_spans $spans
}

proc free_x {x y width} {
    set spans [expr {[dict exists $::spare_spans $y] ? [dict get $::spare_spans $y] : {}}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span left right
            if {$x < $right && $x + $width > $left} {
                set x $right
                set moved 1
            }
        }
    }
    return $x
}

# Row segments by height: {xMin xMax orient}
proc row_segments {} {
    set segments [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set ::spare_rows $segments
}

# The orientation of the row segment that holds [x, x + width) at y, or "" if none does
proc row_orient {x y width} {
    if {![dict exists $::spare_rows $y]} {
        return ""
    }
    foreach segment [dict get $::spare_rows $y] {
        lassign $segment left right orient
        if {$x >= $left && $x + $width <= $right} {
            return $orient
        }
    }
    return ""
}

# One cluster: its cells in three rows from (x, y), every input on the tie cell's LO. FIXED places
# them on free sites between the fixed cells and fixes them, before the other cells are legalized.
proc add_cluster {index x y {fixed 0}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix [format spare_c%03d $index]
    set site_width 460
    set row_height 2720
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] + int(round(($x * $::dbu - [$core xMin]) / $site_width)) * $site_width}]
    set y0 [expr {[$core yMin] + int(round(($y * $::dbu - [$core yMin]) / $row_height)) * $row_height}]
    set net [odb::dbNet_create $block ${prefix}_low]
    set insts {}
    set column 0
    set row 0
    foreach {role cell} $::spare_roles {
        set master [$db findMaster sky130_fd_sc_hd__$cell]
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        set cell_y [expr {$y0 + $row * $row_height}]
        if {$fixed} {
            set span [expr {[$master getWidth] + 2 * $site_width}]
            set cell_x [free_x [expr {$x0 + $column}] $cell_y $span]
            set orient [row_orient $cell_x $cell_y $span]
            for {set tries 0} {$orient eq "" && $tries < 8} {incr tries} {
                incr row
                set cell_y [expr {$y0 + $row * $row_height}]
                set cell_x [free_x $x0 $cell_y $span]
                set orient [row_orient $cell_x $cell_y $span]
            }
            if {$orient eq ""} {
                error "spare cluster $prefix: no free row near ([expr {$x0 / $::dbu}], [expr {$y0 / $::dbu}]) um"
            }
            $inst setOrient $orient
            $inst setLocation [expr {$cell_x + $site_width}] $cell_y
            $inst setPlacementStatus FIRM
            dict lappend ::spare_spans $cell_y [list $cell_x [expr {$cell_x + [$master getWidth] + 2 * $site_width}]]
            set column [expr {$cell_x - $x0 + [$master getWidth] + 2 * $site_width}]
        } else {
            $inst setLocation [expr {$x0 + $column}] $cell_y
            $inst setPlacementStatus PLACED
            set column [expr {$column + [$master getWidth] + 2 * $site_width}]
        }
        if {$column > 24000} {
            set column 0
            incr row
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$role eq "tie"} {
                if {[$mterm getName] eq "LO"} { $iterm connect $net }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $net
            }
        }
        $inst setDoNotTouch 1
        lappend insts $inst
    }
    $net setDoNotTouch 1
    return $insts
}

# Legalize the new cells alone: every other cell is locked for the time
proc legalize_spares {insts} {
    set block [ord::get_db_block]
    set states {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            lappend states $inst
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $states {
        $inst setPlacementStatus PLACED
    }
    foreach inst $insts {
        $inst setPlacementStatus FIRM
    }
}

# Coverage of one register: the farthest member of the nearest cluster, in um
proc cluster_members {} {
    set clusters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} {
            lassign [$inst getLocation] x y
            dict lappend clusters $cluster [expr {$x / $::dbu}] [expr {$y / $::dbu}]
        }
    }
    return $clusters
}

proc uncovered_registers {registers} {
    set clusters [cluster_members]
    set uncovered {}
    set worst 0
    foreach {rx ry} $registers {
        set best 1e9
        dict for {cluster members} $clusters {
            set far 0
            foreach {mx my} $members {
                set far [expr {max($far, abs($mx - $rx) + abs($my - $ry))}]
                if {$far >= $best} break
            }
            set best [expr {min($best, $far)}]
        }
        set worst [expr {max($worst, $best)}]
        if {$best > $::spare_limit} { lappend uncovered $rx $ry }
    }
    return [list $worst $uncovered]
}

# Lattice of rows RADIUS apart, points 2 RADIUS apart in a row, alternate rows shifted by RADIUS:
# no point of the core lies farther than RADIUS from one. KEEP_ALL keeps every point, otherwise a
# point is kept where a register lies within the limit. ROWS, if given, sets the rows' heights above
# the core's bottom instead; rows no more than RADIUS apart keep the same bound. No cluster stands
# in the regions named in KEEP_OUT.
proc place_spare_clusters {radius keep_all {rows {}} {keep_out {}}} {
    set block [ord::get_db_block]
    set ::dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core_box [$block getCoreArea]
    set core [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {expr {$value / $::dbu}}]
    lassign $core cx0 cy0 cx1 cy1
    set registers [register_places]
    set boxes [blocked_boxes $keep_out]
    set points {}
    if {![llength $rows]} {
        for {set row 0} {$row <= int(ceil(($cy1 - $cy0) / $radius))} {incr row} {
            lappend rows [expr {$row * $radius}]
        }
    }
    for {set row 0} {$row < [llength $rows]} {incr row} {
        set y [expr {min($cy1 - 16, $cy0 + [lindex $rows $row])}]
        set shift [expr {($row % 2) * $radius}]
        for {set x [expr {$cx0 + $shift - 2 * $radius}]} {$x < $cx1 + 2 * $radius} {set x [expr {$x + 2 * $radius}]} {
            set px [expr {min($cx1 - 30, max($cx0, $x))}]
            if {$x < $cx0 - $radius || $x > $cx1 + $radius} continue
            set point [free_point $px $y $boxes $core]
            if {$point eq ""} continue
            if {!$keep_all && ![near_register {*}$point $registers $::spare_limit]} continue
            lappend points $point
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    fixed_spans
    row_segments
    set index 0
    foreach point $points {
        add_cluster $index {*}$point 1
        incr index
    }
    global_connect
    puts "spare clusters: [llength $points] from the lattice"
}

# After legalization, a register still beyond the limit gets a cluster at its own place.
proc cover_spare_gaps {radius} {
    set block [ord::get_db_block]
    set ::dbu [expr {double([$block getDbUnitsPerMicron])}]
    set registers [register_places]
    set index [dict size [cluster_members]]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    for {set round 0} {$round < 3} {incr round} {
        lassign [uncovered_registers $registers] worst uncovered
        puts "spare coverage: farthest register [format %.1f $worst] um, [expr {[llength $uncovered] / 2}] beyond $::spare_limit um"
        if {![llength $uncovered]} break
        set insts {}
        while {[llength $uncovered]} {
            lassign $uncovered rx ry
            lappend insts {*}[add_cluster $index $rx $ry]
            incr index
            set rest {}
            foreach {x y} $uncovered {
                if {abs($x - $rx) + abs($y - $ry) > $radius} { lappend rest $x $y }
            }
            set uncovered $rest
        }
        global_connect
        legalize_spares $insts
    }
    puts "spare clusters: $index, [expr {$index * ([llength $::spare_roles] / 2 - 1)}] spares"
}
