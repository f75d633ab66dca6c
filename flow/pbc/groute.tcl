source flow/common/setup.tcl
source flow/pbc/blocks.tcl
source flow/pbc/utilization.tcl
open_stage place

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# NETS ACROSS THE MACRO ROWS
# A net crosses a row when it has pins below and above it. Such nets can only use met2 and
# met4 in the gaps between the macros.
set srams {}
foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}
set lowest_top [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMax}]]
set rows [dict create 1 {} 2 {}]
foreach inst $srams {
    dict lappend rows [expr {[[$inst getBBox] yMin] < $lowest_top ? 1 : 2}] $inst
}

foreach row {1 2} {
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $row]]
    set bottom [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]]
    set top [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]]
    dict set row_bottom $row $bottom
    dict set row_top $row $top
    set gaps 0.0
    foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
        set gaps [expr {$gaps + ([[$right getBBox] xMin] - [[$left getBBox] xMax]) / $units}]
    }
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set low 0
        set high 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set y [lindex [[$iterm getInst] getLocation] 1]
            }
            if {$y < $bottom} { set low 1 }
            if {$y > $top} { set high 1 }
        }
        foreach bterm [$net getBTerms] {
            set y [[$bterm getBBox] yMin]
            if {$y < $bottom} { set low 1 }
            if {$y > $top} { set high 1 }
        }
        incr crossing [expr {$low && $high}]
    }
    set tracks [expr {int($gaps / 0.46) + int($gaps / 0.92)}]
    puts [format "macro row %d: %d nets cross it, %.1f um of gaps hold about %d met2 and met4 tracks (%.0f%%)" \
        $row $crossing $gaps $tracks [expr {100.0 * $crossing / $tracks}]]
}

# GLOBAL ROUTE
# Capacity on met1 and met2 is cut for the rails, pin access and the detailed router's detours,
# by as much as the partition, which routed clean at 71% with these figures. The top's cells
# stand far thinner.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4-met5 0.05
set report $level_dir/reports/groute_congestion.rpt
file delete $report
global_route -congestion_report_file $report -allow_congestion

# OVERFLOW
# The report lists each gcell edge whose wires exceed its capacity, at most 20000 of them.
# The overflow is summed by band and direction.
set slice_box [[dict get [top_blocks] slice 0] getBBox]
set limits [list pin [$slice_box yMin] slices [$slice_box yMax] "channel A" [dict get $row_bottom 1] \
    "row 1" [dict get $row_top 1] "channel B" [dict get $row_bottom 2] "row 2" [dict get $row_top 2] "top strip" 1e12]
set edges 0
set overflow 0
set by_band [dict create]
if {[file exists $report]} {
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {violation type: (\w+)} $line -> direction]} {
            set direction [string tolower $direction]
        } elseif {[regexp {congestion:([0-9]+)} $line -> excess]} {
        } elseif {[regexp {bbox = \(\S+, (\S+)\) - \(\S+, (\S+)\)} $line -> y0 y1]} {
            set y [expr {($y0 + $y1) / 2 * $units}]
            foreach {band limit} $limits {
                if {$y < $limit} break
            }
            dict incr by_band "$band $direction" $excess
            incr edges
            incr overflow $excess
        }
    }
    close $channel
}
puts "global route overflow: $overflow tracks on $edges gcell edges"
dict for {place tracks} $by_band {
    puts "  $place: $tracks"
}

estimate_parasitics -global_routing
report_top_utilization groute
report_stage groute
save_stage groute
save_def groute
