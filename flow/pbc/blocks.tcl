# Slices and SRAMs of the top by kind and index: slice 0 to 3, ambient A0 to A7, map M0 to M3
proc top_blocks {} {
    set blocks [dict create slice {} ambient {} map {}]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$master getName] eq "pbc_slice" && [regexp {slice[^0-9]*([0-9]+)} $name -> index]} {
            dict set blocks slice $index $inst
        } elseif {[regexp {u_sram_a([0-9]+)} $name -> index]} {
            dict set blocks ambient $index $inst
        } elseif {[regexp {u_sram_m([0-9]+)} $name -> index]} {
            dict set blocks map $index $inst
        } else {
            error "block $name has no place in the floorplan"
        }
    }
    foreach {kind count} {slice 4 ambient 8 map 4} {
        if {[dict size [dict get $blocks $kind]] != $count} {
            error "expected $count blocks of kind $kind"
        }
    }
    return $blocks
}
