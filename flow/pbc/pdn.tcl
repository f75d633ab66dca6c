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
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
