# Feed points of the slice's supplies for the IR-drop check: every crossing of a met4 strap with a
# met5 strap of the same net from the top. The top's met5 straps run across the slices with one
# VDD and VSS pair every 27.2 um, VDD 13.6 um above the slice's lower edge and VSS half a pitch
# above VDD. Prints the [power] sources of the sign-off configuration.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_def $::env(FEEDS_DEF)

set pitch 27.2
set first {VDD 13.6 VSS 27.2}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set points {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met4"} continue
            set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}]
            set bottom [expr {[$wire yMin] / $units}]
            set top [expr {[$wire yMax] / $units}]
            for {set y [dict get $first $name]} {$y <= $top} {set y [expr {$y + $pitch}]} {
                if {$y >= $bottom} {
                    lappend points [format {["met4", %.2f, %.2f]} $x $y]
                }
            }
        }
    }
    set points [lsort -dictionary $points]
    puts "sources.$name = \["
    for {set index 0} {$index < [llength $points]} {incr index 4} {
        puts "    [join [lrange $points $index [expr {$index + 3}]] {, }],"
    }
    puts "\]"
}
