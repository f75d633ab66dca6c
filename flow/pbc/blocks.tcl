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

# Late clock arrival at the clock pins of the SRAMs and slices, written to the end of a report. A
# slice's own tree adds its view's insertion delay behind its pin.
proc report_block_clock_pins {report} {
    set channel [open $report a]
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^clk[01]?$} [[$iterm getMTerm] getName]]} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival]} {
                lappend rows [list $arrival [get_full_name $pin]]
            }
        }
    }
    foreach row [lsort -real -index 0 $rows] {
        puts $channel [format "  block clock pin %.3f ns  %s" {*}$row]
    }
    close $channel
    puts [exec tail -n [llength $rows] $report]
}
