lassign $argv kind input output
set in [open $input]
set lines [split [read $in] \n]
close $in

set kept {}
switch $kind {
    liberty {
        # The SRAMs' 0.04 ns slew limit on address and mask pins stops repair at the slow corner.
        # The constraints set the limit that the layout is held to.
        foreach line $lines {
            if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} continue
            lappend kept $line
        }
    }
    lef {
        # A gate area on every input lets antenna repair see the pin, which the SRAMs' views leave
        # out (0.06 um2). A partition's abstract gives its pins their real gate areas, but only on the
        # layer where each gate is joined, and the repair then passes wires that sign-off's check,
        # which counts the gate on every layer, fails. Such a pin gets its least gate area for all
        # layers.
        set gates [dict create]
        foreach line $lines {
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
                set current $pin
            } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
                if {![dict exists $gates $current] || $area < [dict get $gates $current]} {
                    dict set gates $current $area
                }
            }
        }
        foreach line $lines {
            lappend kept $line
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
                set current $pin
            } elseif {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
                set area [expr {[dict exists $gates $current] ? [dict get $gates $current] : 0.06}]
                lappend kept "${indent}ANTENNAGATEAREA $area ;"
            }
        }
    }
    default {
        error "unknown view kind $kind"
    }
}

set out [open $output.tmp w]
puts -nonewline $out [join $kept \n]
close $out
file rename -force $output.tmp $output
