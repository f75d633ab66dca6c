# Feed points of the top's supplies for the IR-drop check. The block's highest layer is met5, so the
# chip's grid cannot reach it from above: the chip's supply ring meets the block at its left and right
# edges, where every met5 strap ends. Each strap is fed at its two ends and nowhere else, which leaves
# the whole width of the die to the straps. Prints the [power] sources of the sign-off configuration.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(FEEDS_DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set left [expr {[$die xMin] / $units}]
set right [expr {[$die xMax] / $units}]

# A strap is fed 1 um inside its end.
set inset 1.0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set points {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
            set x_min [expr {[$wire xMin] / $units}]
            set x_max [expr {[$wire xMax] / $units}]
            set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $units}]
            # Short pieces over the slices' edge reach no die edge, so the ring cannot feed them.
            if {$x_min > $left + 5.0 || $x_max < $right - 5.0} {
                continue
            }
            lappend points [format {["met5", %.2f, %.2f]} [expr {$x_min + $inset}] $y]
            lappend points [format {["met5", %.2f, %.2f]} [expr {$x_max - $inset}] $y]
        }
    }
    if {[llength $points] == 0} {
        error "no met5 strap on $name"
    }
    set points [lsort -dictionary $points]
    puts "sources.$name = \["
    for {set index 0} {$index < [llength $points]} {incr index 4} {
        puts "    [join [lrange $points $index [expr {$index + 3}]] {, }],"
    }
    puts "\]"
}
