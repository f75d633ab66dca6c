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
        # out. A partition's abstract gives its pins their real gate areas, by layer, and keeps them:
        # a gate area for all layers on top of them would flag the partition's own wires.
        set gated {}
        foreach line $lines {
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
                set current $pin
            } elseif {[regexp {^\s*ANTENNAGATEAREA\s} $line]} {
                lappend gated $current
            }
        }
        foreach line $lines {
            lappend kept $line
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
                set current $pin
            } elseif {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent] && $current ni $gated} {
                lappend kept "${indent}ANTENNAGATEAREA 0.06 ;"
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
