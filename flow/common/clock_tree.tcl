# Clock tree cells and nets placed by the flow's own plan. The trunk, taps and gate drivers are
# clkbuf_16 and the leaves mostly clkbuf_8, which switches about half the internal power. A leaf
# whose load gives more than clock_leaf_slew at the slow corner on placement estimates becomes a
# clkbuf_16, since sign-off holds the slew at a register's clock pin to 0.15 ns at the typical
# corner, and a clkbuf_8 with 24 flops gave 0.19 ns there. The cells that balance the tree are
# clkbuf_2, which switch little power.
set clock_tree_cell sky130_fd_sc_hd__clkbuf_16
set clock_leaf_cell sky130_fd_sc_hd__clkbuf_8
set clock_leaf_slew 0.185

proc clock_um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A clock buffer at a point, driven by the net INPUT, with a new clock net on its output
proc clock_buffer {name x y input {cell ""}} {
    if {$cell eq ""} {
        set cell $::clock_tree_cell
    }
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

proc sink_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [clock_um $x] [clock_um $y]]
}

# Splits sinks into COUNT groups of near-equal size, cutting each group across its longer side at
# the sink whose share of the count falls there.
proc split_sinks {sinks count} {
    if {$count <= 1 || [llength $sinks] <= 1} {
        return [list $sinks]
    }
    set points {}
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [sink_point $sink] x y
        lappend points [list $x $y $sink]
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -real -index $axis $points]
    set low_count [expr {$count / 2}]
    set cut [expr {round([llength $points] * double($low_count) / $count)}]
    set low {}
    set high {}
    foreach point [lrange $points 0 [expr {$cut - 1}]] {
        lappend low [lindex $point 2]
    }
    foreach point [lrange $points $cut end] {
        lappend high [lindex $point 2]
    }
    return [concat [split_sinks $low $low_count] [split_sinks $high [expr {$count - $low_count}]]]
}

# The sink nearest the centre of SINKS: a legal place, also where the centre falls in a macro
proc central_sink_point {sinks} {
    lassign [sinks_centre $sinks] cx cy
    set best ""
    foreach sink $sinks {
        lassign [sink_point $sink] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    return [lrange $best 1 2]
}

proc sinks_centre {sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        lassign [sink_point $sink] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Leaf groups: each holds at most FANOUT sinks and spans at most SPAN um in x plus y
proc leaf_groups {sinks fanout span} {
    if {[llength $sinks] == 0} {
        return {}
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [sink_point $sink] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {[llength $sinks] <= $fanout && $extent <= $span} {
        return [list $sinks]
    }
    lassign [split_sinks $sinks 2] low high
    return [concat [leaf_groups $low $fanout $span] [leaf_groups $high $fanout $span]]
}

# Leaf buffers over SINKS, each driving one leaf group, with their inputs left open. Returns the
# inputs.
set leaf_span 200
proc leaf_buffers {name sinks leaf_fanout} {
    set inputs {}
    set index 0
    foreach group [leaf_groups $sinks $leaf_fanout $::leaf_span] {
        lassign [sinks_centre $group] x y
        set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::clock_leaf_cell] ${name}_leaf_$index]
        $inst setLocation [expr {round($x * [[ord::get_db_block] getDbUnitsPerMicron])}] [expr {round($y * [[ord::get_db_block] getDbUnitsPerMicron])}]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create [ord::get_db_block] ${name}_leaf_${index}_out]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        foreach sink $group {
            $sink disconnect
            $sink connect $net
        }
        lappend inputs [$inst findITerm A]
        incr index
    }
    return $inputs
}

# Local tree of one level of leaf buffers below the net DRIVER
proc local_tree {name driver sinks leaf_fanout} {
    foreach input [leaf_buffers $name $sinks $leaf_fanout] {
        $input connect $driver
    }
}

# Tree behind a clock gate. A gate with up to two leaves within 150 um drives them itself. Another drives
# cells beside it, so that the weak gate cell drives no wire, each of which drives up to
# DRIVER_FANOUT leaves of one part of the gate's sinks. A driver's cell follows the way to the
# farthest leaf of its part, so that near parts are not clocked before far ones: clkbuf_4 within
# 150 um, clkbuf_8 within 350 um, clkbuf_16 beyond. A part whose centre lay near the gate but whose
# leaves spread 430 um got a clkbuf_4, and its far leaf saw 0.82 ns of slew at the slow corner.
proc gate_tree {name gate gated_net sinks leaf_fanout driver_fanout} {
    set inputs [leaf_buffers $name $sinks $leaf_fanout]
    lassign [sink_point [$gate findITerm GCLK]] x y
    set far 0.0
    foreach input $inputs {
        lassign [sink_point $input] input_x input_y
        set far [expr {max($far, abs($input_x - $x) + abs($input_y - $y))}]
    }
    if {[llength $inputs] <= 2 && $far <= 150} {
        foreach input $inputs {
            $input connect $gated_net
        }
        return
    }
    set count [expr {([llength $inputs] + $driver_fanout - 1) / $driver_fanout}]
    set index 0
    foreach group [split_sinks $inputs $count] {
        set way 0.0
        foreach input $group {
            lassign [sink_point $input] input_x input_y
            set way [expr {max($way, abs($input_x - $x) + abs($input_y - $y))}]
        }
        set cell [expr {$way < 150 ? "sky130_fd_sc_hd__clkbuf_4" : $way < 350 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_16"}]
        set net [clock_buffer ${name}_driver_$index $x $y $gated_net $cell]
        foreach input $group {
            $input connect $net
        }
        incr index
    }
}

# Leaves sized by load at the slow corner: a clkbuf_4 where the net carries at most
# clock_light_load, which gives about the delay of a clkbuf_8 with a leaf's usual 30 to 40 fF, and a
# clkbuf_16 where the slew at any sink passes clock_leaf_slew. Returns the counts of both.
set clock_light_cell sky130_fd_sc_hd__clkbuf_4
set clock_light_load 20e-15
proc size_leaves {} {
    set light 0
    set heavy 0
    set scene [sta::find_scene slow]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_*_leaf_* [$inst getName]] || [[$inst getMaster] getName] ne $::clock_leaf_cell} continue
        set net [[$inst findITerm X] getNet]
        set slew 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
            }
        }
        if {[[sta::find_net [$net getName]] capacitance $scene max] <= $::clock_light_load} {
            $inst swapMaster [[ord::get_db] findMaster $::clock_light_cell]
            incr light
        } elseif {$slew > $::clock_leaf_slew} {
            $inst swapMaster [[ord::get_db] findMaster $::clock_tree_cell]
            incr heavy
        }
    }
    return [list $light $heavy]
}

# Sinks behind a cell of the tree: register and SRAM clock pins and the slices' clock pins, found
# through the tree's buffers and clock gates
proc clock_tree_cell {inst} {
    return [regexp {clkbuf|dlclkp} [[$inst getMaster] getName]]
}

proc sinks_below {inst} {
    set sinks {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[clock_tree_cell $load] && [[$iterm getMTerm] getName] in {A CLK}} {
                lappend sinks {*}[sinks_below $load]
            } elseif {![clock_tree_cell $load]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Branches of the tree: its taps, the clock gates that do not hang on a tap, and the clock pins of
# the partitions, whose master CLOCK_PARTITION names, or the buffer that drives such a pin alone
set clock_partition pbc_slice
proc clock_branches {} {
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match clock_tap_* [$inst getName]]} {
            lappend branches [list $inst ""]
        } elseif {[string match *dlclkp* [$master getName]]} {
            # A gate on a tap is balanced with the tap's own sinks.
            set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match clock_tap_* [[$driver getInst] getName]]} continue
            lappend branches [list $inst ""]
        } elseif {[string match clock_slice_pin_* [$inst getName]]} {
            lappend branches [list $inst ""]
        } elseif {[$master getName] eq $::clock_partition} {
            set pin [$inst findITerm clk]
            set output [[$pin getNet] getFirstOutput]
            if {$output eq "NULL" || ![string match clock_slice_pin_* [[$output getInst] getName]]} {
                lappend branches [list $inst $pin]
            }
        }
    }
    return $branches
}

# Late arrival of a rising clock edge at a pin in one scene (corner) of the session
proc pin_arrival {pin scene} {
    if {$scene eq ""} {
        return [get_property $pin arrival_max_rise]
    }
    with_output_to_variable report { sta::report_arrival $pin -scene $scene -digits 4 }
    if {![regexp {\(\S+ \^\) r \S+:([0-9.eE+-]+)} $report -> arrival]} {
        error "no rising clock arrival at [get_full_name $pin] in scene $scene"
    }
    return $arrival
}

# Late arrival at a sink: a partition's pin counts its view's insertion delay behind it
proc sink_arrival {iterm scene view} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [pin_arrival $pin $scene]
    if {[[[$iterm getInst] getMaster] getName] eq $::clock_partition} {
        if {$scene ne ""} {
            sta::set_cmd_scene [sta::find_scene $scene]
        }
        set slew [get_property $pin slew_max_rise]
        set arrival [expr {$arrival + [lindex [view_insertion_delays $view [[$iterm getMTerm] getName] $slew] 1]}]
    }
    return $arrival
}

proc branch_arrival {branch scene view} {
    lassign $branch inst pin
    set total 0.0
    set count 0
    if {$pin ne ""} {
        set sinks [list $pin]
    } else {
        set sinks [sinks_below $inst]
    }
    foreach sink $sinks {
        set total [expr {$total + [sink_arrival $sink $scene $view]}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# BALANCE
# Each branch (a tap, a clock gate or a partition's pin, as {instance pin}) gets a number of clkbuf_16
# cells in series, chosen for the scenes together: each scene is given as {scene view delay limit},
# with the partition's timing view, a cell's delay and the skew that the scene allows. The count
# makes the largest gap to the latest branch, as a share of the scene's limit, smallest, and takes
# no branch more than a quarter of a limit past the latest, so that the tree's latency stays. The cells
# go as high in the tree as the counts below allow, so that a part of the tree that is early as a
# whole shares them. Returns the number of cells added.
proc branch_input {branch} {
    lassign $branch inst pin
    if {$pin ne ""} {
        return $pin
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    return $input
}

proc input_name {input} {
    return [[$input getInst] getName]/[[$input getMTerm] getName]
}

set clock_pad_cell sky130_fd_sc_hd__clkbuf_2

# A clock gate's own pads stand behind it, between its output and its loads, where they toggle only
# while the gate is open. In front of the gates they took 0.61 mW of the top's tree at the workload.
proc gate_clock_input {input} {
    return [expr {[[$input getMTerm] getName] eq "CLK" && [string match *dlclkp* [[[$input getInst] getMaster] getName]]}]
}

proc add_pads {input count} {
    if {[gate_clock_input $input]} {
        add_gate_pads [$input getInst] $count
        return
    }
    set net [$input getNet]
    lassign [sink_point $input] x y
    set base clock_pad_[regsub -all {[^A-Za-z0-9]+} [[$input getInst] getName] _]
    $input disconnect
    for {set i 0} {$i < $count} {incr i} {
        set name ${base}_$i
        while {[[ord::get_db_block] findInst $name] ne "NULL"} {
            append name _
        }
        set net [clock_buffer $name $x $y $net $::clock_pad_cell]
    }
    $input connect $net
}

proc add_gate_pads {gate count} {
    set output [$gate findITerm GCLK]
    set loads_net [$output getNet]
    lassign [sink_point $output] x y
    set base clock_pad_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
    set block [ord::get_db_block]
    set name ${base}_in
    while {[$block findNet $name] ne "NULL"} {
        append name _
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $output disconnect
    $output connect $net
    for {set i 0} {$i < $count} {incr i} {
        set name ${base}_$i
        while {[$block findInst $name] ne "NULL"} {
            append name _
        }
        set net [clock_buffer $name $x $y $net $::clock_pad_cell]
    }
    # The last pad drives the gate's old net, so that its loads stay where they are.
    set last [[$net getFirstOutput] getInst]
    [$last findITerm X] disconnect
    odb::dbNet_destroy $net
    [$last findITerm X] connect $loads_net
}

# Pads behind a gate, nearest the gate first
proc gate_pads {gate} {
    set pads {}
    set net [[$gate findITerm GCLK] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match clock_pad_* [$inst getName]]} break
        lappend pads $inst
        set net [[$inst findITerm X] getNet]
    }
    return $pads
}

proc remove_gate_pads {gate count} {
    set pads [gate_pads $gate]
    set removed [lrange $pads 0 [expr {$count - 1}]]
    set output [$gate findITerm GCLK]
    set first_net [$output getNet]
    set next_net [[[lindex $removed end] findITerm X] getNet]
    $output disconnect
    foreach pad $removed {
        set pad_output [[$pad findITerm X] getNet]
        odb::dbInst_destroy $pad
        if {$pad_output ne $next_net} {
            odb::dbNet_destroy $pad_output
        }
    }
    odb::dbNet_destroy $first_net
    $output connect $next_net
}

# Smallest count of the branches at or below INPUT
proc smallest_count {input counts} {
    if {[dict exists $counts [input_name $input]]} {
        return [dict get $counts [input_name $input]]
    }
    set inst [$input getInst]
    if {![clock_tree_cell $inst]} {
        return ""
    }
    set smallest ""
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set count [smallest_count $load $counts]
            if {$count ne "" && ($smallest eq "" || $count < $smallest)} {
                set smallest $count
            }
        }
    }
    return $smallest
}

proc pad_tree {input counts done} {
    set count [smallest_count $input $counts]
    if {$count eq ""} {
        return 0
    }
    set added [expr {$count - $done}]
    if {$added > 0} {
        add_pads $input $added
    }
    if {[dict exists $counts [input_name $input]]} {
        return $added
    }
    foreach output [[$input getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                incr added [pad_tree $load $counts $count]
            }
        }
    }
    return $added
}

# Pads that drive only the branch's input, nearest last
proc own_pads {input} {
    if {[gate_clock_input $input]} {
        return [gate_pads [$input getInst]]
    }
    set pads {}
    while {1} {
        set net [$input getNet]
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || $loads != 1 || ![string match clock_pad_* [$driver getName]]} break
        set pads [linsert $pads 0 $driver]
        set input [$driver findITerm A]
    }
    return $pads
}

proc remove_pads {input count} {
    if {[gate_clock_input $input]} {
        remove_gate_pads [$input getInst] $count
        return
    }
    set pads [own_pads $input]
    set kept [lrange $pads 0 end-$count]
    set first [lindex $pads end-[expr {$count - 1}]]
    set net [[$first findITerm A] getNet]
    $input disconnect
    foreach pad [lrange $pads end-[expr {$count - 1}] end] {
        set output [[$pad findITerm X] getNet]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output
    }
    $input connect $net
}

proc pad_branches {root branches scenes} {
    set arrivals {}
    set owned {}
    foreach branch $branches {
        set row {}
        foreach entry $scenes {
            lassign $entry scene view
            lappend row [branch_arrival $branch $scene $view]
        }
        lappend arrivals $row
        lappend owned [llength [own_pads [branch_input $branch]]]
    }

    # The latest branch that its own pads cannot make earlier sets the target of each scene.
    set latest {}
    foreach entry $scenes index [lsearch -all $scenes *] {
        set delay [lindex $entry 2]
        lappend latest [tcl::mathfunc::max {*}[lmap row $arrivals pads $owned {expr {[lindex $row $index] - $pads * $delay}}]]
    }
    set counts [dict create]
    set removed 0
    foreach branch $branches row $arrivals pads $owned {
        set best ""
        for {set count [expr {-$pads}]} {$count <= 12} {incr count} {
            set cost 0.0
            set over 0
            foreach entry $scenes arrival $row target $latest {
                lassign $entry scene view delay limit
                set gap [expr {$target - $arrival - $count * $delay}]
                set cost [expr {max($cost, abs($gap) / $limit)}]
                if {$gap < -0.25 * $limit} {
                    set over 1
                }
            }
            if {$count > 0 && $over} break
            if {$best eq "" || $cost < [lindex $best 1] - 0.02} {
                set best [list $count $cost]
            }
        }
        set count [lindex $best 0]
        if {$count < 0} {
            remove_pads [branch_input $branch] [expr {-$count}]
            incr removed [expr {-$count}]
            set count 0
        }
        dict set counts [input_name [branch_input $branch]] $count
        if {[lindex $best 0] != 0 || [lindex $best 1] < 0.02} {
            puts [format "clock balance: %-60s %s, %+d cells" [[lindex $branch 0] getName] \
                [join [lmap entry $scenes arrival $row {format {%s %.3f} [lindex $entry 0] $arrival}] {, }] [lindex $best 0]]
        }
    }
    set added 0
    foreach load [[[$root findITerm X] getNet] getITerms] {
        if {[$load isInputSignal]} {
            incr added [pad_tree $load $counts 0]
        }
    }
    puts "clock balance: target [join [lmap entry $scenes target $latest {format {%s %.3f ns} [lindex $entry 0] $target}] {, }], $added cells added, $removed removed"
    return [expr {$added + $removed}]
}

# The tree's cells and nets are dont_touch between the stages, so that no repair buffers, resizes
# or moves them. The tree's own balance lifts the mark while it edits.
proc hold_clock_tree {value} {
    set block [ord::get_db_block]
    [$block findNet clk] setDoNotTouch $value
    foreach inst [$block getInsts] {
        if {![string match clock_* [$inst getName]] && ![string match *dlclkp* [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch $value
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch $value
            }
        }
    }
}
