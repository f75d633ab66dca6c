# Area left to the top's cells: the core less every macro and partition with its halo, in
# square microns
proc top_free_area {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set taken 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set left [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
        set bottom [expr {$halo eq "NULL" ? 0 : [$halo yMin]}]
        set right [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
        set top [expr {$halo eq "NULL" ? 0 : [$halo yMax]}]
        set dx [expr {min([$box xMax] + $right, [$core xMax]) - max([$box xMin] - $left, [$core xMin])}]
        set dy [expr {min([$box yMax] + $top, [$core yMax]) - max([$box yMin] - $bottom, [$core yMin])}]
        set taken [expr {$taken + double($dx) * $dy}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    return [expr {($core_area - $taken) / double([$block getDbUnitsPerMicron]) ** 2}]
}

# Utilization of the top: its cells, taps and buffers over the area that macros,
# partitions and their halos leave
proc report_top_utilization {stage} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        incr cells
    }
    set used [expr {$cell_area / double([$block getDbUnitsPerMicron]) ** 2}]
    set free [top_free_area]
    set percent [expr {100.0 * $used / $free}]
    puts [format "top utilization (%s): %d cells, %.0f um2 over %.0f um2 = %.1f%% (target 55%%)" \
        $stage $cells $used $free $percent]
    return $percent
}
