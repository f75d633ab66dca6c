# Port bits of one name, lowest bit first
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bit [$bterm getName]
        if {$bit eq $name} {
            return [list $name]
        }
        if {[regexp {^(.*)\[([0-9]+)\]$} $bit -> base index] && $base eq $name} {
            lappend bits [list $index $bit]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# Port bits of several names, one name after the other
proc ports_in_order {names} {
    set bits {}
    foreach name $names {
        lappend bits {*}[port_bits $name]
    }
    return $bits
}

# Lane-ordered bits: for each lane l, the word bits [width*l +: width] and then one bit of each flag
proc lane_bits {word width flags} {
    set lanes [llength [port_bits [lindex $flags 0]]]
    set bits {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend bits "$word\[[expr {$width * $lane + $bit}]\]"
        }
        foreach flag $flags {
            lappend bits "$flag\[$lane\]"
        }
    }
    return $bits
}

# PIN ROWS
# Spreads the pins evenly from left to right along the bottom or top edge, between the x limits in
# microns, each on the nearest track of the layer.
proc place_pin_row {edge pins layer left right {size {0.28 1.0}}} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set half_length [expr {[lindex $size 1] / 2.0}]
    if {$edge eq "bottom"} {
        set y [expr {[$die yMin] / $units + $half_length}]
    } else {
        set y [expr {[$die yMax] / $units - $half_length}]
    }
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set count [llength $pins]
    set pitch [expr {($right - $left) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {($left + ($index + 0.5) * $pitch) * $units}]
        set x [expr {($origin + round(($x - $origin) / $step) * $step) / $units}]
        place_pin -pin_name [lindex $pins $index] -layer $layer -location [list $x $y] -pin_size $size
    }
    puts "pins on the $edge edge: $count at [format %.2f $pitch] um"
}

proc check_pins_placed {} {
    set open {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend open [$bterm getName]
        }
    }
    if {[llength $open]} {
        error "ports without a pin: $open"
    }
}
