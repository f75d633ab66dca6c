source flow/common/setup.tcl
source flow/common/clock_report.tcl
source flow/common/view_delays.tcl

# One level and one corner a session, on a routed database
set corner $::env(CORNER)
set corner_kind [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
set database $::env(CLOCK_TREE_DB)
set report $level_dir/reports/clock_tree_${level}_$corner.rpt
if {[info exists ::env(CLOCK_TREE_REPORT)]} {
    set report $::env(CLOCK_TREE_REPORT)
}
file mkdir [file dirname $report]
if {![file isfile $database]} {
    error "no database $database"
}

proc note {text} {
    set channel [open $::report a]
    puts $channel $text
    close $channel
}

# DATABASE
# At the top the wire budget reads the database and defines the cuts and their adjusted tracks,
# which the clock's crossings are counted against below. Its own report goes to the log.
read_libraries $corner_kind
if {$level eq "pbc"} {
    set ::env(WIRE_BUDGET_DB) $database
    source scripts/wire_budget.tcl
} else {
    read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(CLOCK_TREE_SPEF)]} {
    set spef $::env(CLOCK_TREE_SPEF)
    set parasitics "read from $spef"
} else {
    set spef $level_dir/reports/clock_tree_${level}_$corner.spef
    extract_layout [list $corner_kind $spef]
    set parasitics "extracted with $::env(RC_RULES_[string toupper $corner_kind])"
}
read_spef $spef

set channel [open $report w]
puts $channel "Clock tree of $level at $corner"
puts $channel "database: $database"
puts $channel "parasitics: $parasitics"
puts $channel "constraints: $::env(FLOW_SDC), with the tree built; arrivals are late rising edges, derates included"
close $channel

# TREE WALK
# The walk starts at the clock's port and passes buffers, inverters and clock gates (from CLK to
# GCLK). Every other input on a clock net is a sink. Antenna diodes are left out.
set clock [lindex [all_clocks] 0]
set source_port [lindex [get_property $clock sources] 0]
set root_net [[$block findBTerm [get_full_name $source_port]] getNet]

proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return ""
    }
    if {[string match *dlclkp* $name]} {
        return gate
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    if {$inputs != 1 || $outputs != 1} {
        return ""
    }
    if {[regexp {__(clk)?inv} $name]} {
        return inverter
    }
    return buffer
}

proc is_diode {inst} {
    return [string match *ANTENNA* [[$inst getMaster] getType]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Wire length in um of a net's routed wire, and its length per layer
proc wire_of {net} {
    set layers [dict create]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return [list 0.0 $layers]
    }
    set wire [$net getWire]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set run [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) / double($::dbu)}]
        dict set layers [[$shape getTechLayer] getName] \
            [expr {[dict exists $layers [[$shape getTechLayer] getName]] ? [dict get $layers [[$shape getTechLayer] getName]] + $run : $run}]
    }
    return [list [expr {[$wire getLength] / double($::dbu)}] $layers]
}

set registers [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        dict set registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
}

# cells: name -> {kind master depth parent input inverted net}; sinks: {pin kind depth parent inverted}
set cells [dict create]
set sinks {}
set nets [dict create]
set pending [list [list $root_net 0 "" 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth parent inverted
    dict set nets [$net getName] [list $depth $parent]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_diode $inst]} continue
        set master [$inst getMaster]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set kind [cell_kind $master]
        if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
            set kind ""
        }
        if {$kind ne ""} {
            set out [output_net $inst]
            set flipped [expr {$kind eq "inverter" ? !$inverted : $inverted}]
            dict set cells [$inst getName] [list $kind [$master getName] [expr {$depth + 1}] $parent $pin_name $inverted $out]
            if {$out ne "NULL"} {
                lappend pending [list $out [expr {$depth + 1}] [$inst getName] $flipped]
            }
            continue
        }
        if {[$master isBlock]} {
            set sink_kind [expr {[string match sky130_sram* [$master getName]] ? "SRAM" : [$master getName]}]
        } elseif {[dict exists $registers $pin_name]} {
            set sink_kind register
        } else {
            set sink_kind other
        }
        lappend sinks [list $pin_name $sink_kind $depth $parent $inverted]
    }
}
if {![llength $sinks]} {
    error "the walk from [get_full_name $source_port] found no sink"
}
foreach sink $sinks {
    set inst [sta::find_instance [join [lrange [split [lindex $sink 0] /] 0 end-1] /]]
    if {[$inst liberty_cell] eq "NULL"} {
        error "clock sink [lindex $sink 0] has no Liberty view; MACRO_LIBS must name every macro's"
    }
}

# Parasitics must cover every net of the tree.
set drivers [dict create [get_full_name $source_port] 1]
dict for {name cell} $cells {
    set out [lindex $cell 6]
    if {$out eq "NULL"} continue
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
        }
    }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[dict exists $drivers $name]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "clock-tree drivers without parasitics: [join $unannotated {, }]"
}

# ARRIVALS
# Behind an odd number of inverters the pin's falling edge is the one launched by the rising edge
# at the port.
proc arrival {pin_name inverted} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin $pin_name"
    }
    set value [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc stats {values {format %.3f}} {
    if {![llength $values]} {
        return [list - - -]
    }
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [format $format [tcl::mathfunc::min {*}$values]] [format $format [expr {$total / [llength $values]}]] \
        [format $format [tcl::mathfunc::max {*}$values]]]
}

# Loads of each driver: tree cells' inputs and sinks, with their arrivals
set tree_loads [dict create]
dict for {name cell} $cells {
    lassign $cell kind master depth parent input inverted out
    dict lappend tree_loads $parent [list $input [arrival $input $inverted]]
}
set untimed {}
foreach sink $sinks {
    lassign $sink pin_name sink_kind depth parent inverted
    set value [arrival $pin_name $inverted]
    if {$value eq ""} {
        lappend untimed $pin_name
    }
    dict lappend tree_loads $parent [list $pin_name $value]
}
if {[llength $untimed]} {
    error "[llength $untimed] clock sinks have no arrival, the first [lindex $untimed 0]"
}

# Delay a cell adds: from its input to the mean arrival at its loads, wire included
set stage_delay [dict create]
set fanout [dict create]
dict for {name cell} $cells {
    lassign $cell kind master depth parent input inverted out
    set in_arrival [arrival $input $inverted]
    set arrivals {}
    if {[dict exists $tree_loads $name]} {
        foreach load [dict get $tree_loads $name] {
            lappend arrivals [lindex $load 1]
        }
    }
    dict set fanout $name [llength $arrivals]
    if {[llength $arrivals] && $in_arrival ne ""} {
        dict set stage_delay $name [expr {[lindex [stats $arrivals %.6f] 1] - $in_arrival}]
    }
}
set root_arrivals [lmap load [dict get $tree_loads ""] {lindex $load 1}]

# STAGES
# Level 0 is the port's own net; level n holds the cells n steps from the port and their output nets.
set deepest [tcl::mathfunc::max 0 {*}[lmap {name cell} $cells {lindex $cell 2}]]
note "\nSTAGES FROM [get_full_name $source_port]"
note "delay: from a cell's input to the mean arrival at its loads; reached: mean arrival at the level's loads"
note [format "%-5s %5s %6s %-16s %8s %7s %-23s %-24s %8s" level cells sinks "fanout" "wire um" "um/net" "delay ns" "layers" "reached"]
for {set level_index 0} {$level_index <= $deepest} {incr level_index} {
    set masters [dict create]
    set fanouts {}
    set delays {}
    set length 0.0
    set net_count 0
    set layer_length [dict create]
    set reached {}
    if {$level_index == 0} {
        set reached $root_arrivals
        set level_nets [list $root_net]
        set fanouts [list [llength $root_arrivals]]
        set delays [list [lindex [stats $root_arrivals %.6f] 1]]
    } else {
        set level_nets {}
        dict for {name cell} $cells {
            lassign $cell kind master depth parent input inverted out
            if {$depth != $level_index} continue
            dict incr masters [regsub {^sky130_fd_sc_hd__} $master {}]
            lappend fanouts [dict get $fanout $name]
            if {[dict exists $stage_delay $name]} {
                lappend delays [dict get $stage_delay $name]
            }
            if {[dict exists $tree_loads $name]} {
                lappend reached {*}[lmap load [dict get $tree_loads $name] {lindex $load 1}]
            }
            if {$out ne "NULL"} {
                lappend level_nets $out
            }
        }
    }
    foreach net $level_nets {
        lassign [wire_of $net] net_length net_layers
        set length [expr {$length + $net_length}]
        incr net_count
        dict for {layer run} $net_layers {
            dict set layer_length $layer [expr {[dict exists $layer_length $layer] ? [dict get $layer_length $layer] + $run : $run}]
        }
    }
    set sink_count 0
    foreach sink $sinks {
        if {[lindex $sink 2] == $level_index} {
            incr sink_count
        }
    }
    set layer_total [tcl::mathop::+ 0.0 {*}[dict values $layer_length]]
    set layer_text [join [lmap layer [lsort [dict keys $layer_length]] {
        format "%s %.0f" [string map {met m} $layer] [expr {100.0 * [dict get $layer_length $layer] / max($layer_total, 1e-9)}]}] " "]
    note [format "%-5d %5d %6d %-16s %8.0f %7.0f %-23s %-24s %8s" $level_index \
        [expr {$level_index == 0 ? 0 : [tcl::mathop::+ 0 {*}[dict values $masters]]}] $sink_count \
        [join [stats $fanouts %.1f] /] $length [expr {$net_count ? $length / $net_count : 0}] \
        [join [stats $delays] /] $layer_text [lindex [stats $reached] 1]]
    if {[dict size $masters]} {
        note "      cells: [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {format "%s %d" $master $count}] {, }]"
    }
}
set total_length 0.0
dict for {name entry} $nets {
    set total_length [expr {$total_length + [lindex [wire_of [$block findNet $name]] 0]}]
}
set sink_kinds [dict create]
foreach sink $sinks {
    dict incr sink_kinds [lindex $sink 1]
}
note [format "tree: %d cells, %d nets, %.0f um of wire; sinks: %s" [dict size $cells] [dict size $nets] $total_length \
    [join [lmap {sink_kind count} $sink_kinds {format "%s %d" $sink_kind $count}] {, }]]
set dummy [llength [lmap {name count} $fanout {expr {$count == 0 ? $name : [continue]}}]]
if {$dummy} {
    note "cells without a load (the tree builder's dummy loads): $dummy"
}

# SINK ARRIVALS
set sink_arrival [dict create]
foreach sink $sinks {
    lassign $sink pin_name sink_kind depth parent inverted
    dict set sink_arrival $pin_name [arrival $pin_name $inverted]
}
set register_arrivals {}
foreach sink $sinks {
    if {[lindex $sink 1] eq "register"} {
        lappend register_arrivals [dict get $sink_arrival [lindex $sink 0]]
    }
}
lassign [stats $register_arrivals] register_min register_mean register_max
note "\nREGISTERS"
note [format "%d registers: arrival min %s, mean %s, max %s ns, spread %.3f ns" [llength $register_arrivals] \
    $register_min $register_mean $register_max [expr {$register_max - $register_min}]]

# CLOCK GATES
# Setup skew on an enable is the gate's CLK arrival less the mean arrival at the registers in the
# fan-in of its GATE pin. A negative skew takes that much from the enable's setup slack.
set gate_rows {}
set worst_gate ""
dict for {name cell} $cells {
    lassign $cell kind master depth parent input inverted out
    if {$kind ne "gate"} continue
    set gate_pin [sta::find_pin $name/GATE]
    set launch {}
    foreach start [get_fanin -to $gate_pin -startpoints_only] {
        set iterm [sta::sta_to_db_pin $start]
        if {$iterm ne "NULL" && [dict exists $registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
            set value [get_property $start arrival_max_rise]
            if {[string is double -strict $value]} {
                lappend launch $value
            }
        }
    }
    set clock_arrival [arrival $input $inverted]
    set skew -
    set launch_mean ports
    if {[llength $launch]} {
        set launch_mean [lindex [stats $launch] 1]
        set skew [format %.3f [expr {$clock_arrival - $launch_mean}]]
    }
    set slack [get_property $gate_pin slack_max]
    set slack [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.3f $slack] : "-"}]
    if {$slack ne "-" && ($worst_gate eq "" || $slack < [lindex $worst_gate 1])} {
        set worst_gate [list $name $slack]
    }
    set behind 0
    foreach sink $sinks {
        set owner [lindex $sink 3]
        while {$owner ne "" && $owner ne $name} {
            set owner [lindex [dict get $cells $owner] 3]
        }
        if {$owner eq $name} {
            incr behind
        }
    }
    set box [[$block findInst $name] getBBox]
    lappend gate_rows [list $name [format "%.1f,%.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] [format %.3f $clock_arrival] [dict get $fanout $name] $behind \
        [llength $launch] $launch_mean $skew $slack]
}
note "\nCLOCK GATES ([llength $gate_rows])"
note [format "%-56s %15s %8s %6s %6s %6s %8s %8s %8s" gate "x,y um" "CLK ns" fanout sinks launch "mean ns" "skew ns" "slack ns"]
foreach row [lsort -command {apply {{a b} {
    set x [lindex $a 7]; set y [lindex $b 7]
    if {$x eq "-"} { return 1 }
    if {$y eq "-"} { return -1 }
    expr {$x < $y ? -1 : $x > $y}}}} $gate_rows] {
    note [format "%-56s %15s %8s %6d %6d %6d %8s %8s %8s" {*}$row]
}
if {$worst_gate ne ""} {
    note [format "worst enable setup slack %s ns at %s/GATE" [lindex $worst_gate 1] [lindex $worst_gate 0]]
}

# BALANCE
# A buffer whose output drives exactly one pin is a pure delay stage. Each sink's delay stages are
# summed along its path from the port. Such a buffer that drives a long wire is also a repeater,
# so the sums are given again without those over 100 um.
set repeater_length 100.0
set delay_stage [dict create]
set stage_count {0 0}
set stage_total {0.0 0.0}
dict for {name cell} $cells {
    lassign $cell kind master depth parent input inverted out
    if {$kind ne "buffer" || [dict get $fanout $name] != 1} continue
    set repeater [expr {[lindex [wire_of $out] 0] > $repeater_length}]
    dict set delay_stage $name $repeater
    lset stage_count $repeater [expr {[lindex $stage_count $repeater] + 1}]
    lset stage_total $repeater [expr {[lindex $stage_total $repeater] + [dict get $stage_delay $name]}]
}
set bin 0.25
set histogram [dict create]
set stage_sum [dict create]
set sums {}
set short_sums {}
foreach sink $sinks {
    lassign $sink pin_name sink_kind depth parent inverted
    set sum 0.0
    set short 0.0
    for {set owner $parent} {$owner ne ""} {set owner [lindex [dict get $cells $owner] 3]} {
        if {[dict exists $delay_stage $owner]} {
            set sum [expr {$sum + [dict get $stage_delay $owner]}]
            if {![dict get $delay_stage $owner]} {
                set short [expr {$short + [dict get $stage_delay $owner]}]
            }
        }
    }
    dict set stage_sum $pin_name [list $sum $short]
    lappend sums $sum
    lappend short_sums $short
    foreach value [list $sum $short] column {0 1} {
        set key [expr {$value <= 0.0 ? -1 : int(ceil($value / $bin - 1e-9))}]
        if {![dict exists $histogram $key]} {
            dict set histogram $key {0 0}
        }
        dict set histogram $key [lreplace [dict get $histogram $key] $column $column [expr {[lindex [dict get $histogram $key] $column] + 1}]]
    }
}
note "\nBALANCE"
note [format "pure delay stages: %d buffers of fanout one adding %.3f ns in all, of them %d repeaters over %.0f um adding %.3f ns" \
    [expr {[lindex $stage_count 0] + [lindex $stage_count 1]}] [expr {[lindex $stage_total 0] + [lindex $stage_total 1]}] \
    [lindex $stage_count 1] $repeater_length [lindex $stage_total 1]]
note "per sink, min/mean/max: [join [stats $sums] /] ns, without the repeaters [join [stats $short_sums] /] ns"
note [format "%-20s %8s %16s" "delay stages' sum" sinks "without repeaters"]
foreach key [lsort -integer [dict keys $histogram]] {
    set label [expr {$key < 0 ? "none" : [format "%.2f to %.2f ns" [expr {($key - 1) * $bin}] [expr {$key * $bin}]]}]
    note [format "%-20s %8d %16d" $label {*}[dict get $histogram $key]]
}
foreach kind_name [dict keys $sink_kinds] {
    set ordered {}
    foreach sink $sinks {
        if {[lindex $sink 1] eq $kind_name} {
            lappend ordered [list [lindex $sink 0] [dict get $sink_arrival [lindex $sink 0]]]
        }
    }
    set ordered [lsort -real -index 1 $ordered]
    foreach end {0 end} label {earliest latest} {
        lassign [lindex $ordered $end] pin value
        note [format "%-8s %-9s %.3f ns at %s, with %.3f ns in delay stages (%.3f ns without repeaters)" $label $kind_name $value $pin \
            {*}[dict get $stage_sum $pin]]
    }
}
set bare [lmap {pin value} $sink_arrival {expr {$value - [lindex [dict get $stage_sum $pin] 0]}}]
set bare_short [lmap {pin value} $sink_arrival {expr {$value - [lindex [dict get $stage_sum $pin] 1]}}]
note "less all delay stages the sinks would span [lindex [stats $bare] 0] to [lindex [stats $bare] 2] ns, less those under $repeater_length um [lindex [stats $bare_short] 0] to [lindex [stats $bare_short] 2] ns"

# BLOCK CLOCK PINS
# A slice's registers come at its pin's arrival plus its view's late insertion delay at the pin's
# slew. Both are set against the mean of the top's own registers.
if {$level eq "pbc"} {
    set slice_view [lsearch -inline $::env(MACRO_LIBS) *pbc_slice_$corner.lib]
    if {$slice_view eq ""} {
        error "MACRO_LIBS holds no slice view for $corner"
    }
    note "\nBLOCK CLOCK PINS (against the top's register mean $register_mean ns; slice view $slice_view)"
    note [format "%-48s %9s %9s %9s %9s %9s" pin "arrival" "slew" "insertion" "registers" "to mean"]
    foreach sink [lsort -index 0 $sinks] {
        lassign $sink pin_name sink_kind
        if {$sink_kind ni {SRAM pbc_slice}} continue
        set pin [sta::find_pin $pin_name]
        set value [dict get $sink_arrival $pin_name]
        set slew [get_property $pin slew_max_rise]
        if {$sink_kind eq "pbc_slice"} {
            set insertion [lindex [view_insertion_delays $slice_view [get_property $pin lib_pin_name] $slew] 1]
            note [format "%-48s %9.3f %9.3f %9.3f %9.3f %+9.3f" $pin_name $value $slew $insertion [expr {$value + $insertion}] \
                [expr {$value + $insertion - $register_mean}]]
        } else {
            note [format "%-48s %9.3f %9.3f %9s %9s %+9.3f" $pin_name $value $slew - - [expr {$value - $register_mean}]]
        }
    }
}

# CLOCK TRACKS
# Nets of the tree that cross each cut of the wire budget, per layer, by the budget's own rule, set
# against the budget's adjusted tracks at the cut now and on its reference outline.
if {$level eq "pbc"} {
    note "\nCLOCK TRACKS (wire budget cuts, counted from $source)"
    note [format "%-46s %-6s %6s %8s %10s" cut layer clock "tracks" "reference"]
    set crossings [dict create]
    set crossed_nets [dict create]
    dict for {name entry} $nets {
        set net [$block findNet $name]
        set runs {}
        if {$source eq "wires"} {
            if {[$net getWire] eq "NULL"} continue
            $iterator begin [$net getWire]
            while {[$iterator next $shape]} {
                if {[$shape isVia]} continue
                lappend runs [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        } else {
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                lappend runs [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set hit [dict create]
        foreach run $runs {
            lassign $run layer x0 y0 x1 y1
            if {$x1 - $x0 > $y1 - $y0} {
                set centre [expr {($y0 + $y1) / 2}]
                dict for {x members} $vertical_lines {
                    if {$x0 < $x && $x <= $x1} {
                        foreach member $members {
                            lassign $member id lo hi
                            if {$lo <= $centre && $centre < $hi} {
                                dict set hit $id,$layer 1
                            }
                        }
                    }
                }
            } elseif {$y1 - $y0 > $x1 - $x0} {
                set centre [expr {($x0 + $x1) / 2}]
                dict for {y members} $horizontal_lines {
                    if {$y0 < $y && $y <= $y1} {
                        foreach member $members {
                            lassign $member id lo hi
                            if {$lo <= $centre && $centre < $hi} {
                                dict set hit $id,$layer 1
                            }
                        }
                    }
                }
            }
        }
        foreach key [dict keys $hit] {
            dict incr crossings $key
            dict set crossed_nets [lindex [split $key ,] 0] $name 1
        }
    }
    foreach cut $present_cuts reference_cut $reference_cuts id [lsearch -all $present_cuts *] {
        lassign $cut section name
        set now [cut_tracks $cut $database_shapes]
        set at_reference [cut_tracks $reference_cut $reference_shapes]
        foreach layer $layers {
            set count [expr {[dict exists $crossings $id,$layer] ? [dict get $crossings $id,$layer] : 0}]
            if {$count == 0 && [dict get $now $layer] == 0} continue
            note [format "%-46s %-6s %6d %8.0f %10.0f" "$section: $name" $layer $count [dict get $now $layer] [dict get $at_reference $layer]]
        }
        set cut_total [expr {[dict exists $crossed_nets $id] ? [dict size [dict get $crossed_nets $id]] : 0}]
        note [format "%-46s %-6s %6d %8.0f %10.0f" "$section: $name" nets $cut_total [total $now] [total $at_reference]]
    }
}

puts [exec cat $report]
