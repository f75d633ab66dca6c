source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/routed_edit.tcl
source flow/common/clock_report.tcl
source flow/common/overflow.tcl

# ROUTED BASE
# The base's final database is opened from its own folder, and everything that the stage writes
# goes to this one.
set level_dir $::env(BASE_DIR)
open_stage_corners final
set level_dir $::env(LEVEL_DIR)
set block [ord::get_db_block]

# Clock arrival at every register on placement estimates, with which the trunks of the new clock
# leaves are sized below. The stage reads no extraction, so that both sides of that comparison are
# estimated alike.
estimate_parasitics -placement
set base_setup [worst_slack -max]
set base_hold [worst_slack -min]
set base_estimates [dict create]
foreach entry [register_latencies clk] {
    dict set base_estimates [lindex $entry 1] [lindex $entry 0]
}

remove_fillers
set base_states [instance_states]
set base_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    dict set base_nets [$net getName] [list $pins [expr {[$net getWire] ne "NULL"}]]
}

# NEW NETLIST
# The layout program's update keeps every cell and wire that still serves, places the new cells
# beside their nets, repairs them and routes them globally. The hook names its own command.
set setup_margin 0.2
source $::env(ECO_UPDATE)

# CLOCK LEAVES
# The update hangs each new flop on some leaf net of its own clock's tree, which in a trial doubled
# the load of sixteen leaves of the builder's gated clock and took their slew past the limit. So
# each new clock pin goes to the nearest leaf buffer of its own tree instead. A leaf that gains
# pins is cut along its longer side into groups of about as many pins as it had, and every group
# but the one nearest the old buffer gets a copy of that buffer at its middle, on the same parent
# net. The new flops are then clocked at the depth of their neighbours, on leaves like theirs.
# Copies that served the new flops alone clocked them up to 0.39 ns after the rest of the top.
proc is_clock_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__clkbuf_[0-9]+$} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The first net above a leaf that no clock buffer drives: a clock gate's output or the clock port
proc tree_root {buffer} {
    set net [[$buffer findITerm A] getNet]
    while {[set driver [net_driver $net]] ne "NULL" && [is_clock_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Clock buffers below a root net that drive anything but clock buffers
proc tree_leaves {root} {
    set leaves {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![is_clock_buffer $inst]} continue
                set output [[$inst findITerm X] getNet]
                set leaf 0
                foreach load [$output getITerms] {
                    if {[$load isInputSignal] && ![is_clock_buffer [$load getInst]]} {
                        set leaf 1
                    }
                }
                if {$leaf} {
                    lappend leaves $inst
                } else {
                    lappend next $output
                }
            }
        }
        set frontier $next
    }
    return $leaves
}

set leaf_minimum 8
set clock_notes {}
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
global_route -start_incremental
set gained {}
set rewired {}
foreach net [$block getNets] {
    if {![dict exists $base_nets [$net getName]]} continue
    set base_pins [lindex [dict get $base_nets [$net getName]] 0]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_clock_buffer $driver]} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [list [[$iterm getInst] getName] CLK] ni $base_pins} {
            lappend gained [list $iterm [tree_root $driver]]
            lappend rewired $net
        }
    }
}
set leaves_of [dict create]
set assigned [dict create]
foreach entry $gained {
    lassign $entry iterm root
    if {![dict exists $leaves_of $root]} {
        dict set leaves_of $root [tree_leaves $root]
    }
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach leaf [dict get $leaves_of $root] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $leaf $distance]
        }
    }
    $iterm disconnect
    dict lappend assigned [lindex $nearest 0] $iterm
}
set copies {}
dict for {model pins} $assigned {
    set leaf_net [[$model findITerm X] getNet]
    set sinks $pins
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set share [expr {max([llength $sinks] - [llength $pins], $leaf_minimum)}]
    set parts [expr {int(ceil([llength $sinks] / double($share)))}]
    set keyed {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend keyed [list $x $y $iterm]
    }
    set xs [lmap entry $keyed {lindex $entry 0}]
    set ys [lmap entry $keyed {lindex $entry 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lsort -integer -index $axis $keyed]
    lassign [$model getLocation] model_x model_y
    set groups {}
    for {set part 0} {$part < $parts} {incr part} {
        set group [lrange $keyed [expr {$part * [llength $keyed] / $parts}] [expr {($part + 1) * [llength $keyed] / $parts - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
        lappend groups [list [expr {abs($x - $model_x) + abs($y - $model_y)}] $x $y [lmap entry $group {lindex $entry 2}]]
    }
    # The group nearest the old buffer stays on it, and every other one gets a copy at its middle.
    set groups [lsort -real -index 0 $groups]
    foreach group $groups index [lsearch -all $groups *] {
        lassign $group distance x y group_pins
        set net $leaf_net
        if {$index > 0} {
            set copy [odb::dbInst_create $block [$model getMaster] "[$model getName]_eco$index"]
            set net [odb::dbNet_create $block "[$leaf_net getName]_eco$index"]
            $net setSigType CLOCK
            [$copy findITerm A] connect [[$model findITerm A] getNet]
            [$copy findITerm X] connect $net
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            lappend copies $copy
        }
        foreach iterm $group_pins {
            if {[$iterm getNet] ne $net} {
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $net
            }
        }
    }
    lappend rewired $leaf_net [[$model findITerm A] getNet]
    lappend clock_notes "clock leaf [$model getName]: [llength $pins] new and [expr {[llength $sinks] - [llength $pins]}] old clock pins on $parts buffers"
    puts [lindex $clock_notes end]
}

# TRUNK SIZES
# The copies load the trunk of their tree, which clocked the builder's old flops 0.15 ns later than
# in the base in a trial. Each buffer that drives copies, and then each one above those, takes the
# size of clock buffer that keeps the arrival at the tree's flops, on placement estimates, nearest
# that of the base: at each old flop its own, and at each new one the base's mean of the tree.
proc tree_arrivals {root} {
    set arrivals [dict create]
    foreach leaf [tree_leaves $root] {
        set output [get_pins -of_objects [get_cells [$leaf getName]] -filter "direction == output"]
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

# Root mean square of each flop's change of arrival from the base, a new flop counted against the
# base's mean of the tree, and the change of the tree's mean
proc tree_gap {root} {
    estimate_parasitics -placement
    set arrivals [tree_arrivals $root]
    set before 0.0
    set old 0
    dict for {pin arrival} $arrivals {
        if {[dict exists $::base_estimates $pin]} {
            set before [expr {$before + [dict get $::base_estimates $pin]}]
            incr old
        }
    }
    set mean [expr {$before / $old}]
    set sum 0.0
    dict for {pin arrival} $arrivals {
        set reference $mean
        if {[dict exists $::base_estimates $pin]} {
            set reference [dict get $::base_estimates $pin]
        }
        set sum [expr {$sum + ($arrival - $reference) ** 2}]
    }
    set now [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    return [list [expr {sqrt($sum / [dict size $arrivals])}] [expr {$now - $mean}]]
}

set resized_clock {}
foreach root [lsort -unique [lmap entry $gained {lindex $entry 1}]] {
    set level [lsort -unique [lmap copy $copies {
        set driver [net_driver [[$copy findITerm A] getNet]]
        if {[tree_root $copy] ne $root || ![is_clock_buffer $driver]} continue
        set driver
    }]]
    while {[llength $level]} {
        foreach driver $level {
            set master [[$driver getMaster] getName]
            set best ""
            foreach size {4 8 16} {
                replace_cell [get_cells [$driver getName]] sky130_fd_sc_hd__clkbuf_$size
                set gap [tree_gap $root]
                if {$best eq "" || [lindex $gap 0] < [lindex $best 1]} {
                    set best [list sky130_fd_sc_hd__clkbuf_$size {*}$gap]
                }
            }
            replace_cell [get_cells [$driver getName]] [lindex $best 0]
            if {[lindex $best 0] ne $master} {
                lappend resized_clock $driver
                lappend rewired [[$driver findITerm A] getNet] [[$driver findITerm X] getNet]
            }
            lappend clock_notes [format "clock trunk %s: %s, arrival %.3f ns from the base at the root mean square, mean %+.3f ns" \
                [$driver getName] {*}$best]
            puts [lindex $clock_notes end]
        }
        set level [lsort -unique [lmap driver $level {
            set above [net_driver [[$driver findITerm A] getNet]]
            if {$above eq "NULL" || ![is_clock_buffer $above]} continue
            set above
        }]]
    }
}

# Registers outside the changed trees, which show that both estimates compare alike
estimate_parasitics -placement
set tree_pins [dict create]
foreach root [lsort -unique [lmap entry $gained {lindex $entry 1}]] {
    foreach pin [dict keys [tree_arrivals $root]] {
        dict set tree_pins $pin 1
    }
}
set shift 0.0
set count 0
foreach entry [register_latencies clk] {
    lassign $entry arrival pin
    if {[dict exists $tree_pins $pin] || ![dict exists $base_estimates $pin]} continue
    set shift [expr {$shift + $arrival - [dict get $base_estimates $pin]}]
    incr count
}
lappend clock_notes [format "clock arrival at the %d registers outside the changed trees: %+.3f ns from the base on average" \
    $count [expr {$shift / $count}]]
puts [lindex $clock_notes end]
global_connect

# Only the copies and the resized trunk buffers are legalized, and the nets that they changed are
# routed again.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $copies && $inst ni $resized_clock} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
foreach net [lsort -unique $rewired] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
file delete $level_dir/reports/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $level_dir/reports/eco_congestion.rpt

# CHANGES
set added {}
set removed {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_states $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $base_states $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
}
dict for {name state} $base_states {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
set unwired 0
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $base_nets [$net getName]] || [lindex [dict get $base_nets [$net getName]] 0] ne $pins} {
        incr changed
    }
    if {[$net getWire] eq "NULL"} {
        incr unwired
    }
}

# TIMING
# The changed nets keep parts of their old wires until detailed routing, which extraction refuses,
# so the update is judged on global-route estimates.
estimate_parasitics -global_routing
set setup [worst_slack -max]
set hold [worst_slack -min]

set report $level_dir/reports/eco_changes.rpt
set channel [open $report w]
puts $channel "ECO of $::env(BASE_DIR)/final.odb onto $::env(ECO_NETLIST)"
puts $channel [format "cells: %d in the base without fill, %d added, %d removed, %d resized, %d moved" \
    [dict size $base_states] [llength $added] [llength $removed] [llength $resized] [llength $moved]]
puts $channel [format "nets: %d with other pins than in the base, %d without wires before detailed routing" $changed $unwired]
puts $channel [format "setup slack: %.3f ns in the base on placement estimates, %.3f ns after the update on global-route estimates" $base_setup $setup]
puts $channel [format "hold slack: %.3f ns in the base on placement estimates, %.3f ns after the update on global-route estimates" $base_hold $hold]
puts $channel "\nCLOCK"
puts $channel [join $clock_notes \n]
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
    puts $channel "\n[string toupper $label]"
    foreach name [lsort $names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts $channel "$name [lindex [dict get $base_states $name] 0]"
        } else {
            puts $channel "$name [[$inst getMaster] getName]"
        }
    }
}
close $channel

report_stage eco
report_route_overflow eco $level_dir/reports/eco_congestion.rpt
save_stage eco
