source flow/common/setup.tcl
source flow/pbc/blocks.tcl
read_libraries slow
read_db $level_dir/pins.odb

set block [ord::get_db_block]

# SUPPLY PINS
# Cells, SRAMs (vccd1, vssd1) and slices join VDD and VSS. The slices' own pin names are
# read from their abstract.
set slice_master [[dict get [top_blocks] slice 0] getMaster]
foreach mterm [$slice_master getMTerms] {
    switch [$mterm getSigType] {
        POWER { set slice_power [$mterm getName] }
        GROUND { set slice_ground [$mterm getName] }
    }
}
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VDD -pin_pattern "^${slice_power}\$" -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
add_global_connection -net VSS -pin_pattern "^${slice_ground}\$" -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CELL GRID
# Rails on met1, straps on met4 and met5. The met5 straps are the block's supply pins. The
# top's own cells draw little of the block's current, so the met4 straps stand at twice the
# met5 pitch: each one's via stacks down to the rails block met2 and met3 tracks, and at the
# met5 pitch they crowded the global route where channel B meets the gaps. The drop rose from
# 1.02% to 1.06%, at the slices.
define_pdn_grid -name top -voltage_domains Core -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# PARTITIONS
# The slices own met1 to met4. The top's met5 straps cross them and join their met4 straps.
define_pdn_grid -name slices -macro -cells pbc_slice -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid slices -layers {met4 met5}

# SRAMS
# Each SRAM carries vccd1 and vssd1 as met4 bars at its sides. The met5 straps join them
# where they cross, in both orientations of the rows.
define_pdn_grid -name srams -macro -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
    -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen

# GAPS BETWEEN THE SRAMS
# The gaps between neighbouring SRAMs of a row hold no rows, so a met4 strap there feeds nothing
# and only takes tracks from the wires that cross the row. The straps are cut back to two rows
# short of each gap's ends, so that rows beside the shorter macro of a pair keep theirs.
set units [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}
set margin [expr {round(2 * 2.72 * $units)}]
set gaps {}
foreach inst $srams {
    set box [$inst getBBox]
    set right ""
    foreach other $srams {
        set other_box [$other getBBox]
        if {[$other_box xMin] <= [$box xMax] || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$right eq "" || [$other_box xMin] < [[$right getBBox] xMin]} {
            set right $other
        }
    }
    if {$right eq ""} continue
    set right_box [$right getBBox]
    # The spine holds rows and keeps its straps.
    set holds_rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] >= [$box xMax] && [$row_box xMax] <= [$right_box xMin]
            && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
            set holds_rows 1
            break
        }
    }
    if {$holds_rows} continue
    lappend gaps [list [$box xMax] [expr {max([$box yMin], [$right_box yMin]) + $margin}] \
        [$right_box xMin] [expr {min([$box yMax], [$right_box yMax]) - $margin}]]
}
set met4 [[ord::get_db_tech] findLayer met4]
set cut 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$sbox getTechLayer]]
            }
            if {$met4 ni $layers} continue
            foreach gap $gaps {
                lassign $gap x0 y0 x1 y1
                if {[$sbox xMax] <= $x0 || [$sbox xMin] >= $x1 || [$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} continue
                if {![$sbox isVia]} {
                    set shape [$sbox getWireShapeType]
                    if {[$sbox yMin] < $y0} {
                        odb::dbSBox_create $swire $met4 [$sbox xMin] [$sbox yMin] [$sbox xMax] $y0 $shape
                    }
                    if {[$sbox yMax] > $y1} {
                        odb::dbSBox_create $swire $met4 [$sbox xMin] $y1 [$sbox xMax] [$sbox yMax] $shape
                    }
                }
                odb::dbSBox_destroy $sbox
                incr cut
                break
            }
        }
    }
}
puts "met4 straps cut out of [llength $gaps] gaps between SRAMs: $cut shapes"

# MACRO SUPPLY ENTRIES
# The IR solver takes each macro's current in at the middle of every met4 supply bar (an SRAM's
# ring side, a slice's strap), so the met5 straps of that net next to the middle carry nearly all
# of it. Through a single via4 cut the SRAMs' entries reached 7.2 mA against the LEF's 2.49 mA a
# cut. The via of every strap within 30 um of a bar's middle is therefore replaced by a column of
# four cuts along the bar. Eleven cuts on a ring side took the met5 tracks over the macros' middle
# rows and left 219 gcell edges over capacity in the channels. One via, not several
# side by side, because the solver joins vias that stand this close and counts only one of them.
# The ring sides take one column only, since the SRAM's own met4 stands 0.6 um from either side.
set tech [ord::get_db_tech]
set met5 [$tech findLayer met5]
set via4 [$tech findLayer via4]
set cut_size [expr {round(0.8 * $units)}]
set reach [expr {30.0 * $units}]

proc entry_via {name rows width} {
    set params [odb::dbViaParams]
    $params setBottomLayer $::met4
    $params setCutLayer $::via4
    $params setTopLayer $::met5
    $params setXCutSize $::cut_size
    $params setYCutSize $::cut_size
    $params setXCutSpacing $::cut_size
    $params setYCutSpacing $::cut_size
    $params setXBottomEnclosure [expr {($width - $::cut_size) / 2}]
    $params setYBottomEnclosure [expr {round(0.19 * $::units)}]
    $params setXTopEnclosure [expr {($width - $::cut_size) / 2}]
    $params setYTopEnclosure [expr {round(0.31 * $::units)}]
    $params setNumCutRows $rows
    $params setNumCutCols 1
    set via [odb::dbVia_create $::block $name]
    $via setViaGenerateRule [$::tech findViaGenerateRule M4M5_PR]
    $via setViaParams $params
    return $via
}
set ring_via [entry_via sram_ring_entry_via 4 [expr {round(1.74 * $units)}]]
set strap_via [entry_via slice_strap_entry_via 3 [expr {round(1.6 * $units)}]]

# Supply bars of the macros on met4, each with its via, and every met4 shape that could stand
# between a bar and the die's edge
set bars {}
set met4_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set via [expr {[string match sky130_sram_* [$master getName]] ? $ring_via : $strap_via}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {$layer ne $met4} continue
            lappend bars [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax] $via]
            lappend met4_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set straps {}
set strap_vias {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                if {[$sbox getTechVia] eq "NULL" && [[$sbox getBlockVia] getTopLayer] eq $met5} {
                    lappend strap_vias $sbox
                }
            } elseif {[$sbox getTechLayer] eq $met4} {
                lappend met4_boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            } elseif {[$sbox getTechLayer] eq $met5} {
                lappend straps [list $net $swire [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}

set die [$block getDieArea]
set replaced 0
set edge_runs 0
foreach bar $bars {
    lassign $bar net x0 y0 x1 y1 via
    set x [expr {($x0 + $x1) / 2}]
    set middle [expr {($y0 + $y1) / 2.0}]
    set half_height 0
    foreach box [$via getBoxes] {
        set half_height [expr {max($half_height, [$box yMax])}]
    }
    set crossings 0
    foreach strap $straps {
        lassign $strap strap_net swire sx0 sy0 sx1 sy1
        set y [expr {($sy0 + $sy1) / 2}]
        if {$strap_net ne $net || $sx0 > $x0 || $sx1 < $x1 || $sy0 < $y0 || $sy1 > $y1 || abs($y - $middle) > $reach} continue

        set found -1
        for {set index 0} {$index < [llength $strap_vias]} {incr index} {
            set sbox [lindex $strap_vias $index]
            if {[$sbox getSWire] eq $swire && [$sbox xMin] < $x && [$sbox xMax] > $x && [$sbox yMin] < $y && [$sbox yMax] > $y} {
                set found $index
                break
            }
        }
        if {$found < 0} {
            error "no via at the crossing of the strap at [expr {$y / $units}] with the bar at [expr {$x0 / $units}]"
        }
        set strap_vias [lreplace $strap_vias $found $found]
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $via $x $y $shape
        incr replaced
        incr crossings

        # A bar that is the first met4 under the strap from the die's edge takes that strap's whole
        # feed current, so met5 as tall as the via's runs from the bar out to the edge.
        foreach side {left right} {
            set clear 1
            foreach other $met4_boxes {
                lassign $other ox0 oy0 ox1 oy1
                if {$oy1 <= $y - $half_height || $oy0 >= $y + $half_height} continue
                if {($side eq "left" && $ox1 <= $x0) || ($side eq "right" && $ox0 >= $x1)} {
                    set clear 0
                    break
                }
            }
            if {!$clear} continue
            if {$side eq "left"} {
                odb::dbSBox_create $swire $met5 [$die xMin] [expr {$y - $half_height}] $x1 [expr {$y + $half_height}] BLOCKWIRE
            } else {
                odb::dbSBox_create $swire $met5 $x0 [expr {$y - $half_height}] [$die xMax] [expr {$y + $half_height}] BLOCKWIRE
            }
            incr edge_runs
        }
    }
    if {$crossings == 0} {
        error "no met5 strap of [$net getName] within [expr {$reach / $units}] um of the middle of the bar at [expr {$x0 / $units}] [expr {$y0 / $units}]"
    }
}
puts "supply entries: [llength $bars] macro bars, $replaced vias replaced, $edge_runs met5 runs to the die's edge"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
