source flow/pbc/blocks.tcl

proc fail {message} {
    puts "wire budget: FAIL $message"
    exit 1
}

# DATABASE
set database build/pbc/final.odb
if {[info exists ::env(WIRE_BUDGET_DB)]} {
    set database $::env(WIRE_BUDGET_DB)
}
if {![file isfile $database]} {
    fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no design"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Routed wires where the database has them, else the global route's guides
set wired 0
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        incr wired
    } elseif {[llength [$net getGuides]]} {
        incr guided
    }
}
if {$wired > 0} {
    set source wires
} elseif {$guided > 0} {
    set source guides
} else {
    fail "$database has neither routed wires nor global-route guides"
}
puts "wire budget: $database, counting from [expr {$source eq "wires" ? "routed wires ($wired nets)" : "global-route guides ($guided nets)"}]"

# ROUTING LAYERS
# Layer adjustments of the top's global route. The top routes on met1 to met5.
set adjustment {met1 0.25 met2 0.2 met3 0.1 met4 0.05 met5 0.05}
set layers [dict keys $adjustment]
foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$block findTrackGrid $layer] eq "NULL"} {
        fail "no track grid on $name"
    }
    set grid [$block findTrackGrid $layer]
    set direction($name) [$layer getDirection]
    # Tracks that cross a vertical cut are rows of a horizontal layer, and the other way round.
    if {$direction($name) eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] track_origin($name) track_count track_step($name)
    } else {
        lassign [$grid getGridPatternX 0] track_origin($name) track_count track_step($name)
    }
    set track_clearance($name) [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
}

# PRESENT OUTLINE
# Slices, macro rows and their halos, read from the placed blocks
set blocks [top_blocks]
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

proc box_of {inst} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margins]
}

set slice_boxes [lmap index {0 1 2 3} {box_of [dict get $blocks slice $index]}]
set srams {}
foreach kind {ambient map} letter {A M} {
    dict for {index inst} [dict get $blocks $kind] {
        lappend srams [list $letter$index $inst]
    }
}
set lowest_top [tcl::mathfunc::min {*}[lmap entry $srams {[[lindex $entry 1] getBBox] yMax}]]
set rows {{} {}}
foreach entry [lsort -command {apply {{a b} {expr {[[[lindex $a 1] getBBox] xMin] - [[[lindex $b 1] getBBox] xMin]}}}} $srams] {
    lassign $entry label inst
    set row [expr {[[$inst getBBox] yMin] < $lowest_top ? 0 : 1}]
    lset rows $row [concat [lindex $rows $row] [list [list $label {*}[box_of $inst]]]]
}

set present [dict create name "present" core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    slices $slice_boxes rows $rows]

# REFERENCE OUTLINE
# The same macro rows and slice row with narrower gaps, spine and channels. Each macro keeps
# its height offset in its row, each slice its width, and the slices stay centred in the core.
set reference_gaps {30 30 240 30 30}
set reference_channels {60 68 11}
if {[info exists ::env(WIRE_BUDGET_GAPS)]} {
    set reference_gaps $::env(WIRE_BUDGET_GAPS)
}
if {[info exists ::env(WIRE_BUDGET_CHANNELS)]} {
    set reference_channels $::env(WIRE_BUDGET_CHANNELS)
}

proc row_extent {row} {
    set bottom [tcl::mathfunc::min {*}[lmap entry $row {lindex $entry 2}]]
    set top [tcl::mathfunc::max {*}[lmap entry $row {lindex $entry 4}]]
    return [list $bottom $top]
}

proc spine_index {row} {
    set widest -1
    set spine 0
    for {set index 0} {$index < [llength $row] - 1} {incr index} {
        set gap [expr {[lindex $row [expr {$index + 1}] 1] - [lindex $row $index 3]}]
        if {$gap > $widest} {
            set widest $gap
            set spine $index
        }
    }
    return $spine
}

proc reshape {outline gaps channels} {
    lassign [dict get $outline core] core_x0 core_y0 core_x1 core_y1
    lassign $channels channel_a channel_b top_strip
    set gaps [lmap gap $gaps {dbu $gap}]
    set spine [spine_index [lindex [dict get $outline rows] 0]]
    set slices [dict get $outline slices]
    set slice_top [lindex $slices 0 3]

    set rows {}
    set row_bottom [expr {$slice_top + [dbu $channel_a]}]
    set row_width 0
    foreach row [dict get $outline rows] {
        lassign [row_extent $row] old_bottom old_top
        set x $core_x0
        set new_row {}
        foreach entry $row index [lsearch -all $row *] {
            lassign $entry label x0 y0 x1 y1 margins
            set width [expr {$x1 - $x0}]
            # halos on the gap sides fill the gaps, except on the spine's sides
            if {$index > 0 && $index != $spine + 1} {
                lset margins 0 [expr {[lindex $gaps [expr {$index - 1}]] / 2}]
            }
            if {$index < [llength $row] - 1 && $index != $spine} {
                lset margins 2 [expr {[lindex $gaps $index] / 2}]
            }
            set y [expr {$row_bottom + $y0 - $old_bottom}]
            lappend new_row [list $label $x $y [expr {$x + $width}] [expr {$y + $y1 - $y0}] $margins]
            set x [expr {$x + $width + [lindex [concat $gaps 0] $index]}]
        }
        set row_width [expr {max($row_width, $x - $core_x0)}]
        lappend rows $new_row
        set row_bottom [expr {$row_bottom + $old_top - $old_bottom + [dbu $channel_b]}]
    }
    set row_top [lindex [row_extent [lindex $rows 1]] 1]
    set core_x1 [expr {$core_x0 + int(ceil(double($row_width) / $::site)) * $::site}]
    set core_y1 [expr {$row_top + [dbu $top_strip]}]

    set slice_width [expr {[lindex $slices 0 2] - [lindex $slices 0 0]}]
    set channel [expr {[lindex $slices 1 0] - [lindex $slices 0 2]}]
    set slices_width [expr {4 * $slice_width + 3 * $channel}]
    set x [expr {$core_x0 + round(($core_x1 - $core_x0 - $slices_width) / 2.0 / $::site) * $::site}]
    set new_slices {}
    foreach slice $slices {
        lassign $slice x0 y0 x1 y1 margins
        lappend new_slices [list $x $y0 [expr {$x + $slice_width}] $y1 $margins]
        set x [expr {$x + $slice_width + $channel}]
    }
    return [dict create name "reference" core [list $core_x0 $core_y0 $core_x1 $core_y1] slices $new_slices rows $rows]
}

set reference [reshape $present $reference_gaps $reference_channels]

proc describe {outline} {
    lassign [dict get $outline core] x0 y0 x1 y1
    set die_x [expr {$x1 - $x0 + 2 * $x0}]
    set die_y [expr {$y1 - $y0 + 2 * $y0}]
    set row [lindex [dict get $outline rows] 0]
    set gaps [lmap left [lrange $row 0 end-1] right [lrange $row 1 end] {um [expr {[lindex $right 1] - [lindex $left 3]}]}]
    return [format "%s outline %s x %s um = %.3f mm2, gaps %s um" [dict get $outline name] [um $die_x] [um $die_y] \
        [expr {double($die_x) * $die_y / $::dbu / $::dbu / 1e6}] [join $gaps {, }]]
}

# CUTS
# Bands bottom up, and the vertical and horizontal cut lines that the outline fixes
proc bands {outline} {
    lassign [dict get $outline core] x0 y0 x1 y1
    set slices [dict get $outline slices]
    lassign [row_extent [lindex [dict get $outline rows] 0]] row1_bottom row1_top
    lassign [row_extent [lindex [dict get $outline rows] 1]] row2_bottom row2_top
    return [list "pin band" $y0 [lindex $slices 0 1] "slice row" [lindex $slices 0 1] [lindex $slices 0 3] \
        "channel A" [lindex $slices 0 3] $row1_bottom "row 1" $row1_bottom $row1_top \
        "channel B" $row1_top $row2_bottom "row 2" $row2_bottom $row2_top "top strip" $row2_top $y1]
}

proc cuts {outline} {
    lassign [dict get $outline core] core_x0 core_y0 core_x1 core_y1
    set slices [dict get $outline slices]
    set row1 [lindex [dict get $outline rows] 0]
    set spine [spine_index $row1]
    set spine_left [lindex $row1 $spine 3]
    set spine_right [lindex $row1 [expr {$spine + 1}] 1]
    set band [bands $outline]

    set lines {}
    foreach slice $slices index {0 1 2 3} {
        lappend lines "slice $index centre" [expr {([lindex $slice 0] + [lindex $slice 2]) / 2}]
    }
    lappend lines "spine left" $spine_left "spine right" $spine_right

    set cuts {}
    foreach channel {"channel A" "channel B"} {
        set index [lsearch -exact $band $channel]
        foreach {name x} $lines {
            lappend cuts [list $channel $name V $x [lindex $band [expr {$index + 1}]] [lindex $band [expr {$index + 2}]]]
        }
    }

    foreach row [dict get $outline rows] row_name {"row 1" "row 2"} {
        lassign [row_extent $row] bottom top
        set middle [expr {($bottom + $top) / 2}]
        foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
            set name "[lindex $left 0]|[lindex $right 0]"
            if {[lindex $left 3] == $spine_left} {
                set name "spine"
            }
            lappend cuts [list "$row_name gap" $name H $middle [lindex $left 3] [lindex $right 1]]
        }
    }

    # The slices obstruct their own edge, so the pin band's line runs in their halo, just below.
    set halo_bottom [lindex $slices 0 4 1]
    lappend cuts [list "pin band" "top edge" H [expr {[lindex $slices 0 1] - $halo_bottom / 2}] $core_x0 $core_x1]

    set boundaries [list "spine left" $spine_left "spine right" $spine_right]
    foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] index {1 2 3} {
        lappend boundaries "column $index boundary" [expr {([lindex $left 2] + [lindex $right 0]) / 2}]
    }
    foreach {name x} $boundaries {
        foreach {band_name bottom top} $band {
            lappend cuts [list "$name, full height" $band_name V $x $bottom $top]
        }
    }
    return $cuts
}

# TRACKS
# Free tracks that cross a cut on one layer: tracks of the layer that runs across the cut, less
# those within spacing of a power shape or block obstruction on that layer at the cut line, times
# one less the global route's adjustment.
proc count_tracks {layer lo hi} {
    set origin $::track_origin($layer)
    set step $::track_step($layer)
    set first [expr {int(ceil(double($lo - $origin) / $step))}]
    set last [expr {int(ceil(double($hi - $origin) / $step)) - 1}]
    return [expr {max(0, $last - $first + 1)}]
}

proc free_tracks {layer lo hi obstructions} {
    set clearance $::track_clearance($layer)
    set intervals {}
    foreach interval $obstructions {
        lassign $interval a b
        set a [expr {max($lo, $a - $clearance + 1)}]
        set b [expr {min($hi, $b + $clearance)}]
        if {$a < $b} {
            lappend intervals [list $a $b]
        }
    }
    set blocked 0
    set end $lo
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval a b
        set a [expr {max($a, $end)}]
        if {$a < $b} {
            incr blocked [count_tracks $layer $a $b]
            set end $b
        }
    }
    return [expr {[count_tracks $layer $lo $hi] - $blocked}]
}

# Power shapes and block obstructions of the database by layer, as {x0 y0 x1 y1}
proc database_obstructions {} {
    set shapes [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        set obstructed {}
        foreach obstruction [$master getObstructions] {
            set layer [$obstruction getTechLayer]
            if {$layer ne "NULL"} {
                lappend obstructed [$layer getName]
            }
        }
        foreach layer [lsort -unique $obstructed] {
            dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# The same shapes drawn from an outline as the power grid script lays them: met1 rails on every
# row, met4 and met5 straps in VDD and VSS pairs.
proc model_obstructions {outline} {
    lassign [dict get $outline core] core_x0 core_y0 core_x1 core_y1
    set blocks {}
    foreach slice [dict get $outline slices] {
        lappend blocks [linsert $slice 0 slice]
    }
    foreach row [dict get $outline rows] {
        lappend blocks {*}$row
    }
    set shapes [dict create]
    set keepouts {}
    set strap_keepouts {}
    set margin [dbu 2.0]
    foreach entry $blocks {
        lassign $entry label x0 y0 x1 y1 margins
        foreach layer {met1 met2 met3 met4} {
            dict lappend shapes $layer [list $x0 $y0 $x1 $y1]
        }
        lassign $margins left bottom right top
        lappend keepouts [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
        lappend strap_keepouts [list [expr {$x0 - $margin}] [expr {$y0 - $bottom - $margin}] [expr {$x1 + $margin}] \
            [expr {$y1 + $top + $margin}]]
    }

    # rails, where the rows are not cut for a block
    set rail [dbu 0.48]
    set row_height [dbu 2.72]
    for {set y $core_y0} {$y <= $core_y1} {incr y $row_height} {
        set x $core_x0
        set spans {}
        foreach keepout [lsort -integer -index 0 $keepouts] {
            lassign $keepout x0 y0 x1 y1
            if {$y < $y0 || $y > $y1} continue
            if {$x0 > $x} {
                lappend spans [list $x $x0]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $core_x1} {
            lappend spans [list $x $core_x1]
        }
        foreach span $spans {
            dict lappend shapes met1 [list [lindex $span 0] [expr {$y - $rail / 2}] [lindex $span 1] [expr {$y + $rail / 2}]]
        }
    }

    # met4 straps keep 2 um from each block's sides and stop short of its halo, and they run
    # through the gaps. met5 straps run across everything.
    set strap [dbu 1.6]
    set half_pitch [dbu 13.57]
    for {set x [expr {$core_x0 + $half_pitch}]} {$x + $strap / 2 <= $core_x1} {incr x $half_pitch} {
        set y $core_y0
        foreach keepout [lsort -integer -index 1 $strap_keepouts] {
            lassign $keepout x0 y0 x1 y1
            if {$x + $strap / 2 < $x0 || $x - $strap / 2 > $x1} continue
            if {$y0 > $y} {
                dict lappend shapes met4 [list [expr {$x - $strap / 2}] $y [expr {$x + $strap / 2}] $y0]
            }
            set y [expr {max($y, $y1)}]
        }
        if {$y < $core_y1} {
            dict lappend shapes met4 [list [expr {$x - $strap / 2}] $y [expr {$x + $strap / 2}] $core_y1]
        }
    }
    set half_pitch [dbu 13.6]
    for {set y [expr {$core_y0 + $half_pitch}]} {$y + $strap / 2 <= $core_y1} {incr y $half_pitch} {
        dict lappend shapes met5 [list $core_x0 [expr {$y - $strap / 2}] $core_x1 [expr {$y + $strap / 2}]]
    }
    return $shapes
}

# Free tracks of every layer across one cut, adjusted, as a dict
proc cut_tracks {cut shapes} {
    lassign $cut section name orient position lo hi
    set result [dict create]
    foreach layer $::layers {
        if {($orient eq "V") != ($::direction($layer) eq "HORIZONTAL")} {
            dict set result $layer 0
            continue
        }
        set obstructions {}
        foreach shape [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}] {
            lassign $shape x0 y0 x1 y1
            if {$orient eq "V" && $x0 <= $position && $position <= $x1} {
                lappend obstructions [list $y0 $y1]
            } elseif {$orient eq "H" && $y0 <= $position && $position <= $y1} {
                lappend obstructions [list $x0 $x1]
            }
        }
        set free [free_tracks $layer $lo $hi $obstructions]
        dict set result $layer [expr {$free * (1.0 - [dict get $::adjustment $layer])}]
    }
    return $result
}

# UNITS
# The unit of an instance from its hierarchical name, or nothing for the cells that synthesis
# and repair left without one
proc unit_of_name {name} {
    foreach {pattern unit} {
        {^u_slice([0-9]+)$} {slice %s}
        {^u_packer\.u_group([0-9]+)[./]} {lane group %s}
        {^u_packer\.} packer
        {^u_map_control\.u_column([0-9]+)[./]} {map column %s}
        {^u_map_control\.} {map control}
        {^u_memories\.u_column([0-9]+)/u_builder[./]} {builder column %s}
        {^u_memories\.u_column([0-9]+)[./]} {memory column %s}
        {^u_memories\.u_builder[./]} {builder sequencer}
        {^u_memories\.u_mbist[./]} BIST
        {^u_memories\.u_ambient_control[./]} {ambient control}
        {^u_memories\.} memories
        {^u_config\.} configuration
        {^u_ingress\.} ingress
        {^u_join\.} join
        {^u_reset_sync\.} reset
        {^(u_[a-z_]+)[./]} %s
    } {
        if {[regexp $pattern $name -> index]} {
            return [format $unit $index]
        }
    }
    return ""
}

# Cells with one signal input and one output pass a signal on: buffers, inverters, delay cells
proc passes_through {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists ::passes($name)]} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            switch [$mterm getIoType] {
                INPUT { incr inputs }
                OUTPUT { incr outputs }
            }
        }
        set ::passes($name) [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
    }
    return $::passes($name)
}

proc pin_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Neighbours of an instance across its nets, downstream or upstream, with the ports reached
proc neighbours {inst direction} {
    set found {}
    set ports 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {$direction eq "down" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
            if {$direction eq "down" ? [$other isInputSignal] : [$other isOutputSignal]} {
                lappend found [$other getInst]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq ($direction eq "down" ? "OUTPUT" : "INPUT")} {
                incr ports
            }
        }
    }
    return [list $found $ports]
}

# Owner of an unnamed logic cell: the unit that most of the nearest named cells downstream
# belong to, or upstream where nothing named lies downstream
proc owner {inst} {
    if {[info exists ::owners($inst)]} {
        return $::owners($inst)
    }
    set unit ""
    foreach direction {down up} {
        set frontier [list $inst]
        array unset seen
        set seen($inst) 1
        set visited 0
        while {[llength $frontier] && $unit eq "" && $visited < 2000} {
            set next {}
            set votes [dict create]
            foreach member $frontier {
                lassign [neighbours $member $direction] found ports
                if {$ports} {
                    dict incr votes ports $ports
                }
                foreach other $found {
                    if {[info exists seen($other)]} continue
                    set seen($other) 1
                    incr visited
                    set name_unit [unit_of_name [$other getName]]
                    if {$name_unit ne ""} {
                        dict incr votes $name_unit
                    } else {
                        lappend next $other
                    }
                }
            }
            if {[dict size $votes]} {
                set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
            }
            set frontier $next
        }
        if {$unit ne ""} break
    }
    if {$unit eq ""} {
        set unit "top logic"
    }
    set ::owners($inst) $unit
    return $unit
}

proc source_unit {net {depth 0}} {
    if {[info exists ::sources($net)]} {
        return $::sources($net)
    }
    set unit ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set unit ports
        }
    }
    foreach iterm [$net getITerms] {
        if {$unit ne "" || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set unit [unit_of_name [$inst getName]]
        if {$unit ne ""} continue
        set input [pin_net $inst in]
        if {[passes_through $inst] && $input ne "NULL" && $depth < 100} {
            set unit [source_unit $input [expr {$depth + 1}]]
        } else {
            set unit [owner $inst]
        }
    }
    if {$unit eq ""} {
        set unit undriven
    }
    set ::sources($net) $unit
    return $unit
}

proc load_units {net {depth 0}} {
    if {[info exists ::loads($net)]} {
        return $::loads($net)
    }
    set units {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend units ports
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set unit [unit_of_name [$inst getName]]
        if {$unit ne ""} {
            lappend units $unit
            continue
        }
        set output [pin_net $inst out]
        if {[passes_through $inst] && $output ne "NULL" && $depth < 100} {
            lappend units {*}[load_units $output [expr {$depth + 1}]]
        } else {
            lappend units [owner $inst]
        }
    }
    set ::loads($net) [lsort -unique $units]
    return $::loads($net)
}

# Group of a net by unit kind (slice, memory column) and by unit (slice 2, memory column 2).
# Clock nets and the reset synchronizer's tree form groups of their own.
proc net_group {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return {"clock tree" "clock tree"}
    }
    set source [source_unit $net]
    if {$source eq "reset"} {
        return {"reset tree" "reset tree"}
    }
    set loads [lsearch -all -inline -not -exact [load_units $net] $source]
    if {![llength $loads]} {
        set loads [list $source]
    }
    set kinds [lsort -unique [lmap unit $loads {regsub { [0-9]+$} $unit ""}]]
    set kind_label [expr {[llength $kinds] > 3 ? "[llength $kinds] kinds" : [join $kinds ", "]}]
    set unit_label [expr {[llength $loads] > 4 ? "[llength $loads] units" : [join $loads ", "]}]
    return [list "[regsub { [0-9]+$} $source ""] > $kind_label" "$source > $unit_label"]
}

# Bus of a net: the named register or cell that drives it, traced back through buffers and
# inverters (repair's buffers included), with bit indices and synthesis suffixes removed. Cells without a name of their own
# stand for their unit's logic.
proc source_bus {net {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "port [regsub {\[[0-9]+\]$} [$bterm getName] {}]"
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set input [pin_net $inst in]
        if {[passes_through $inst] && $input ne "NULL" && $depth < 100} {
            return [source_bus $input [expr {$depth + 1}]]
        }
        if {[unit_of_name $name] ne ""} {
            set name [regsub {\$.*$} $name {}]
            set name [regsub -all {\\?\[[0-9]+\\?\]} $name {}]
            set name [regsub {[./](_[0-9]+_|(remap|rebuffer|load_slew|split|wire|max_length)[0-9]+)$} $name { logic}]
            set name [regsub {^(clkbuf|clkinv|clkload)_.*} $name {clock tree}]
            if {[[$inst getMaster] isBlock]} {
                set name "$name/[regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {}]"
            }
            return $name
        }
        return "[owner $inst] logic"
    }
    return undriven
}

# CROSSINGS
# A wire crosses a cut line when its run spans the line within the cut. Guides are whole gcells,
# so with guides every line moves to the nearest gcell boundary, which a run of guides crosses
# strictly.
set present_cuts [cuts $present]
set reference_cuts [cuts $reference]
set cut_count [llength $present_cuts]

if {$source eq "guides"} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        fail "$database has guides but no gcell grid"
    }
    set grid_lines(V) [lsort -integer [$grid getGridX]]
    set grid_lines(H) [lsort -integer [$grid getGridY]]
}
set vertical_lines [dict create]
set horizontal_lines [dict create]
set index 0
foreach cut $present_cuts {
    lassign $cut section name orient position lo hi
    if {$source eq "guides"} {
        set lines $grid_lines($orient)
        set below [lindex $lines [expr {max(0, [lsearch -sorted -integer -bisect $lines $position])}]]
        set above [lindex $lines [expr {min([llength $lines] - 1, [lsearch -sorted -integer -bisect $lines $position] + 1)}]]
        set position [expr {$position - $below <= $above - $position ? $below : $above}]
    }
    dict lappend [expr {$orient eq "V" ? "vertical_lines" : "horizontal_lines"}] $position [list $index $lo $hi]
    incr index
}

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set counted_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set runs {}
    if {$source eq "wires"} {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} continue
            lappend runs [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    } else {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend runs [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    incr counted_nets
    array unset hits
    foreach run $runs {
        lassign $run layer x0 y0 x1 y1
        if {$x1 - $x0 > $y1 - $y0} {
            set centre [expr {($y0 + $y1) / 2}]
            dict for {x members} $vertical_lines {
                if {$x0 < $x && $x <= $x1} {
                    foreach member $members {
                        lassign $member id lo hi
                        if {$lo <= $centre && $centre < $hi} {
                            set hits($id,$layer) 1
                            incr cut_runs($id)
                        }
                    }
                }
            }
        } elseif {$y1 - $y0 > $x1 - $x0} {
            set centre [expr {($x0 + $x1) / 2}]
            dict for {y members} $horizontal_lines {
                if {$y0 < $y && $y <= $y1} {
                    foreach member $members {
                        lassign $member id lo hi
                        if {$lo <= $centre && $centre < $hi} {
                            set hits($id,$layer) 1
                            incr cut_runs($id)
                        }
                    }
                }
            }
        }
    }
    set crossed {}
    foreach key [array names hits] {
        lassign [split $key ,] id layer
        incr layer_nets($id,$layer)
        lappend crossed $id
    }
    foreach id [lsort -unique $crossed] {
        lappend cut_nets($id) $net
    }
}
if {$counted_nets == 0} {
    fail "no net of $database carries $source"
}
if {![array size cut_nets]} {
    fail "no net crosses any cut, which a routed top cannot give"
}

# REPORT
set database_shapes [database_obstructions]
set present_shapes [model_obstructions $present]
set reference_shapes [model_obstructions $reference]
puts [describe $present]
puts [describe $reference]
set band_list [bands $reference]
puts "reference bands: [join [lmap {name bottom top} $band_list {format "%s %s" $name [um [expr {$top - $bottom}]]}] {, }] um"
puts "tracks: free tracks across the cut times (1 - adjustment); now from the database's power shapes and blocks,"
puts "model from the same grid drawn on the outline, reference from that model on the reference outline"

proc total {tracks} {
    return [tcl::mathop::+ {*}[dict values $tracks]]
}

set summary {}
foreach cut $present_cuts reference_cut $reference_cuts id [lsearch -all $present_cuts *] {
    lassign $cut section name orient position lo hi
    lassign $reference_cut - - - reference_position reference_lo reference_hi
    set now [cut_tracks $cut $database_shapes]
    set model [cut_tracks $cut $present_shapes]
    set at_reference [cut_tracks $reference_cut $reference_shapes]
    set nets [expr {[info exists cut_nets($id)] ? $cut_nets($id) : {}}]

    puts ""
    puts [format "CUT %s: %s, %s line at %s um from %s to %s um (reference at %s, %s to %s um)" $section $name \
        [expr {$orient eq "V" ? "vertical" : "horizontal"}] [um $position] [um $lo] [um $hi] \
        [um $reference_position] [um $reference_lo] [um $reference_hi]]
    puts [format "  %-6s %6s %10s %10s %10s" layer nets "tracks now" model reference]
    foreach layer $layers {
        set count [expr {[info exists layer_nets($id,$layer)] ? $layer_nets($id,$layer) : 0}]
        puts [format "  %-6s %6d %10.0f %10.0f %10.0f" $layer $count [dict get $now $layer] [dict get $model $layer] \
            [dict get $at_reference $layer]]
    }
    puts [format "  %-6s %6d %10.0f %10.0f %10.0f" nets [llength $nets] [total $now] [total $model] [total $at_reference]]
    puts [format "  %-6s %6d" wires [expr {[info exists cut_runs($id)] ? $cut_runs($id) : 0}]]

    # A net whose loads all lie in its driver's unit is that unit's own wiring, not a bus.
    set kinds [dict create]
    set units [dict create]
    set own 0
    foreach net $nets {
        lassign [net_group $net] kind unit
        dict incr kinds $kind
        dict incr units $unit
        lassign [split [string map {" > " \x01} $unit] \x01] from to
        incr own [expr {$from eq $to && $from ni {"clock tree" "reset tree"}}]
    }
    puts [format "  %-6s %6d" own $own]
    set kinds [lsort -stride 2 -index 1 -integer -decreasing $kinds]
    set units [lsort -stride 2 -index 1 -integer -decreasing $units]
    foreach {label count} [lrange $kinds 0 15] {
        puts [format "  group %5d  %s" $count $label]
    }
    foreach {label count} [lrange $units 0 19] {
        puts [format "  unit  %5d  %s" $count $label]
    }
    # WIRE_BUDGET_BUSES=N lists the N largest buses of each cut
    if {[info exists ::env(WIRE_BUDGET_BUSES)]} {
        set buses [dict create]
        foreach net $nets {
            dict incr buses [source_bus $net]
        }
        set buses [lsort -stride 2 -index 1 -integer -decreasing $buses]
        foreach {label count} [lrange $buses 0 [expr {2 * $::env(WIRE_BUDGET_BUSES) - 1}]] {
            puts [format "  bus   %5d  %s" $count $label]
        }
    }
    set top [lmap {label count} [lrange $kinds 0 5] {format "%s %d" $label $count}]
    lappend summary [list "$section: $name" [llength $nets] $own [total $now] [total $at_reference] $top]
}

puts ""
puts "SUMMARY (nets crossing, of them a unit's own wiring, and adjusted tracks now and at the reference outline)"
puts [format "%-44s %6s %6s %7s %6s %7s %6s  %s" cut nets own now use reference use "largest groups"]
foreach row $summary {
    lassign $row name nets own now at_reference top
    puts [format "%-44s %6d %6d %7.0f %5.0f%% %7.0f %5.0f%%  %s" $name $nets $own $now \
        [expr {$now > 0 ? 100.0 * $nets / $now : 0}] $at_reference \
        [expr {$at_reference > 0 ? 100.0 * $nets / $at_reference : 0}] [join [lrange $top 0 2] "; "]]
}
