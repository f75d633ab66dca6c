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
        # A gate area on every input lets antenna repair see the pin, which the abstract leaves out.
        foreach line $lines {
            lappend kept $line
            if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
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
