source flow/common/setup.tcl
source flow/common/clock_report.tcl
open_stage place

# PORT BUFFERS
# Every port that switches meets one buffer, so that the top drives and loads one known cell.
buffer_ports -inputs -outputs
detailed_placement
# The port nets stay as they are now. Otherwise the timing repairs after the tree can move loads onto
# a port whose buffer came from placement.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]

# CLOCK TREE
# Built and balanced at the slow corner alone, on estimates from its extraction rules. Every pin of
# the tree aims at 0.2 ns of slew there, which gives about 0.12 ns at the typical corner. The
# constraints' own limit is wider.
set_max_transition -clock_path 0.2 [all_clocks]
set_extraction_rules_file $::env(RC_RULES_SLOW)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set port_net [[$block findBTerm clk] getNet]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc is_clock_gate {inst} {
    return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list [microns $x] [microns $y]]
}

proc load_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc centre {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [pin_location $pin] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc move_inst {inst location} {
    lassign $location x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# Groups of at most limit pins and at most span microns across, with no pin more than 150 um from
# the group's centre, where its buffer stands. A group is halved along the wider side of its box,
# each half taking its share of the groups. A pin far off the rest stretched a leaf's wire until
# its registers' clock slew passed 0.15 ns at tt.
proc split_pins {pins limit span} {
    set points {}
    foreach pin $pins {
        lappend points [list $pin {*}[pin_location $pin]]
    }
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    lassign [centre $pins] centre_x centre_y
    set reach [tcl::mathfunc::max {*}[lmap point $points {expr {abs([lindex $point 1] - $centre_x) + abs([lindex $point 2] - $centre_y)}}]]
    set groups [expr {([llength $pins] + $limit - 1) / $limit}]
    if {$groups <= 1 && (max($width, $height) > $span || $reach > 150.0) && [llength $pins] > 1} {
        set groups 2
    }
    if {$groups <= 1} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set first [expr {round(double([llength $sorted]) * ($groups / 2) / $groups)}]
    return [concat [split_pins [lrange $sorted 0 $first-1] $limit $span] \
        [split_pins [lrange $sorted $first end] $limit $span]]
}

# Count groups of equal size from west to east
proc split_columns {pins count} {
    set points [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [pin_location $pin] 0]}]]
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $points] / $count}]
        set last [expr {($index + 1) * [llength $points] / $count - 1}]
        lappend groups [lmap point [lrange $points $first $last] {lindex $point 0}]
    }
    return $groups
}

# One buffer in the middle of each group
proc buffer_groups {pins limit span cell name} {
    set buffers {}
    foreach group [split_pins $pins $limit $span] {
        set index [llength $buffers]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap pin $group {pin_name $pin}]] \
            -location [centre $group] -buffer_name ${name}_$index -net_name ${name}_$index]
        lappend buffers [$::block findInst [get_full_name $buffer]]
    }
    return $buffers
}

# Leaves
# One leaf buffer drives at most 20 registers of one gate within 200 um. Leaves start as clkbuf_8,
# which switches about half the internal power of a clkbuf_16, so that the latest leaf that the
# balance aims at is one of those. The sizing below takes a clkbuf_16 only where a leaf's load
# needs it.
set leaf_size 20
set leaf_span 200.0
set leaf_buffer sky130_fd_sc_hd__clkbuf_8
set leaves {}
foreach gate [$block getInsts] {
    if {[is_clock_gate $gate]} {
        lappend leaves {*}[buffer_groups [load_pins [[$gate findITerm GCLK] getNet]] $leaf_size $leaf_span \
            $leaf_buffer clk_leaf]
    }
}
set free_registers [lmap pin [load_pins $port_net] {expr {[is_clock_gate [$pin getInst]] ? [continue] : $pin}}]
set free_leaves [buffer_groups $free_registers $leaf_size $leaf_span $leaf_buffer clk_free_leaf]
lappend leaves {*}$free_leaves

# Gate copies
# A gate drives one branch buffer, and the branch at most eight leaves within 150 um. A gate with more
# leaves gets copies with the same enable and test enable, one for each group of leaves that lie
# close together. Every gate stands halfway between the middle of its group and the spine, so that
# neither its tap's stub nor its own wire to the branch grows long.
set branch_size 8
set branch_span 150.0
set spine_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
proc toward_spine {location} {
    lassign $location x y
    return [list $x [expr {($y + $::spine_y) / 2}]]
}
foreach gate [$block getInsts] {
    if {![is_clock_gate $gate]} continue
    set groups [split_pins [load_pins [[$gate findITerm GCLK] getNet]] $branch_size $branch_span]
    move_inst $gate [toward_spine [centre [lindex $groups 0]]]
    set copy_index 0
    foreach group [lrange $groups 1 end] {
        incr copy_index
        set name [$gate getName]_copy$copy_index
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_clock]
        [$copy findITerm GCLK] connect $net
        foreach pin $group {
            $pin disconnect
            $pin connect $net
        }
        move_inst $copy [toward_spine [centre $group]]
    }
}

# Branches
set branches {}
foreach gate [$block getInsts] {
    if {[is_clock_gate $gate]} {
        lappend branches {*}[buffer_groups [load_pins [[$gate findITerm GCLK] getNet]] $branch_size $branch_span \
            $clock_buffer clk_branch]
    }
}

# Free registers
# The leaves of registers without a gate get branches of their own, and a small buffer in the place of
# the gate, so that every register sits at the same depth of the tree.
set free_branches [buffer_groups [lmap leaf $free_leaves {$leaf findITerm A}] $branch_size $branch_span \
    $clock_buffer clk_free_branch]
lappend branches {*}$free_branches
set free_heads {}
foreach branch $free_branches {
    lappend free_heads {*}[buffer_groups [list [$branch findITerm A]] 1 $branch_span sky130_fd_sc_hd__clkbuf_1 clk_free]
}
detailed_placement

# Taps
# Twelve taps stand along the spine, each driving the gates of its own twelfth of them from west to
# east.
set tap_count 12
set taps {}
foreach group [split_columns [load_pins $port_net] $tap_count] {
    set tap_x [lindex [centre $group] 0]
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [lmap pin $group {pin_name $pin}]] \
        -location [list $tap_x $spine_y] -buffer_name clk_tap_[llength $taps] -net_name clk_tap_[llength $taps]]
    lappend taps [$block findInst [get_full_name $buffer]]
}

# Roots and trunks
# The roots stand side by side just inside the clock pin. Each drives two neighbouring taps, but the
# outermost taps have a root of their own, since their trunks are the longest. One root for the
# whole spine would pass 0.2 ns of slew by far. The trunks run down to the spine on met3 and met4.
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [expr {[microns [$core yMax]] - 5.0}]
set tap_groups [list [lrange $taps 0 0]]
for {set tap 1} {$tap < $tap_count - 1} {incr tap 2} {
    lappend tap_groups [lrange $taps $tap [expr {min($tap + 1, $tap_count - 2)}]]
}
lappend tap_groups [lrange $taps end end]
set roots {}
foreach group $tap_groups {
    set root_x [expr {$pin_x + 8.0 * ([llength $roots] - ([llength $tap_groups] - 1) / 2.0)}]
    set loads [get_pins [lmap inst $group {expr {"[$inst getName]/A"}}]]
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $loads -location [list $root_x $root_y] \
        -buffer_name clk_root_[llength $roots] -net_name clk_trunk_[llength $roots]]
    set root [$block findInst [get_full_name $buffer]]
    lappend roots $root
    set_net_routing -layers met3-met4 [get_nets [[output_net $root] getName]]
}
detailed_placement
check_placement
clock_tree_synthesis -keep_tree

# BALANCE
proc input_term {inst} {
    return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}

proc output_pin {inst} {
    return [get_pins [$inst getName]/[expr {[is_clock_gate $inst] ? "GCLK" : "X"}]]
}

proc leaf_arrival {leaf} {
    set arrival 0.0
    foreach pin [load_pins [[$leaf findITerm X] getNet]] {
        set arrival [expr {max($arrival, [get_property [get_pins [pin_name $pin]] arrival_max_rise])}]
    }
    return $arrival
}

# Every leaf aims at the latest leaf, except those of the free registers, which face the ports: they
# aim halfway between the latest leaf and the mean of all registers, which the port budgets count
# from. Any later, and the hold repair pads every port input of the feedthrough.
proc leaf_targets {leaves free_leaves latest} {
    set total 0.0
    set count 0
    foreach leaf $leaves {
        foreach pin [load_pins [[$leaf findITerm X] getNet]] {
            set total [expr {$total + [get_property [get_pins [pin_name $pin]] arrival_max_rise]}]
            incr count
        }
    }
    set targets {}
    foreach leaf $leaves {
        set free [expr {[lsearch -exact $free_leaves $leaf] >= 0}]
        dict set targets $leaf [expr {$free ? ($total / $count + $latest) / 2 : $latest}]
    }
    return $targets
}

# An early gate, or buffer of free registers, gets the longest chain of pads before it that keeps
# its leaves within their targets. Pads are the smallest clock buffer, since delay cells
# do not follow the clock buffers from one corner to the next.
proc driver {inst} {
    return [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
}

proc pad_heads {heads leaves targets} {
    set pads {}
    foreach leaf $leaves {
        lappend head_leaves([driver [driver $leaf]]) $leaf
    }
    foreach head $heads {
        for {set length 3} {$length > 0} {incr length -1} {
            set chain {}
            for {set index 0} {$index < $length} {incr index} {
                set pad [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins [get_pins [pin_name [input_term $head]]] \
                    -buffer_name clk_delay -net_name clk_delay]
                lappend chain [$::block findInst [get_full_name $pad]]
            }
            set late 0
            foreach leaf $head_leaves($head) {
                if {[leaf_arrival $leaf] > [dict get $targets $leaf]} {
                    set late 1
                }
            }
            if {!$late} {
                lappend pads {*}$chain
                break
            }
            remove_buffers [get_cells [lmap pad $chain {$pad getName}]]
        }
    }
    return $pads
}

# Each gate or buffer of free registers, with its branch and first pad, takes the sizes that clock
# its leaves latest within their targets, and then each leaf the size that does so for its
# registers, the smaller size where two come within 10 ps of each other. Slews stay within
# clock_size_slew, or else the fastest sizes are taken, or the sharpest where none keeps the bound.
# A bound of 0.16 ns at the leaves' own pins on these estimates gave 0.115 ns at the registers at
# sign-off's typical corner, where 0.15 ns is allowed, so 0.185 ns at the registers leaves some
# 15 ps in hand there.
set clock_size_slew 0.185
proc choose_sizes {cells ladders measure target} {
    set chosen {}
    set chosen_arrival 0.0
    set fastest [lmap cell $cells {[$cell getMaster] getName}]
    set fastest_arrival 1e9
    set sharpest_slew 1e9
    foreach combination [combinations $ladders] {
        foreach cell $cells master $combination {
            $cell swapMaster [[ord::get_db] findMaster $master]
        }
        lassign [{*}$measure] arrival slew
        if {$fastest_arrival == 1e9 && $slew < $sharpest_slew} {
            set fastest $combination
            set sharpest_slew $slew
        }
        if {$slew > $::clock_size_slew} {
            continue
        }
        if {$arrival <= $target && $arrival > $chosen_arrival + 0.01} {
            set chosen $combination
            set chosen_arrival $arrival
        }
        if {$arrival < $fastest_arrival} {
            set fastest $combination
            set fastest_arrival $arrival
        }
    }
    if {$chosen eq ""} {
        set chosen $fastest
    }
    foreach cell $cells master $chosen {
        $cell swapMaster [[ord::get_db] findMaster $master]
    }
}

proc combinations {ladders} {
    if {[llength $ladders] == 0} {
        return [list {}]
    }
    set result {}
    foreach first [lindex $ladders 0] {
        foreach rest [combinations [lrange $ladders 1 end]] {
            lappend result [concat [list $first] $rest]
        }
    }
    return $result
}

proc head_measure {cells leaves} {
    set arrival 0.0
    set slew [tcl::mathfunc::max {*}[lmap cell $cells {get_property [output_pin $cell] slew_max_rise}]]
    foreach leaf $leaves {
        set arrival [expr {max($arrival, [leaf_arrival $leaf])}]
    }
    return [list $arrival $slew]
}

# A leaf's slew is taken at its registers, since a far register of a clkbuf_8 sees much more than
# the leaf's own pin.
proc leaf_measure {leaf} {
    set slew [get_property [output_pin $leaf] slew_max_rise]
    foreach pin [load_pins [[$leaf findITerm X] getNet]] {
        set slew [expr {max($slew, [get_property [get_pins [pin_name $pin]] slew_max_rise])}]
    }
    return [list [leaf_arrival $leaf] $slew]
}

proc trim_leaves {leaves targets} {
    set gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
    set buffer_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}
    set branch_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    set leaf_sizes {
        sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
        sky130_fd_sc_hd__clkbuf_16
    }
    foreach leaf $leaves {
        lappend head_leaves([driver [driver $leaf]]) $leaf
    }
    foreach head [array names head_leaves] {
        set target [tcl::mathfunc::min {*}[lmap leaf $head_leaves($head) {dict get $targets $leaf}]]
        set branch [driver [lindex $head_leaves($head) 0]]
        set cells [list $head $branch]
        set ladders [list [expr {[is_clock_gate $head] ? $gate_sizes : $buffer_sizes}] $branch_sizes]
        set pad [[[[input_term $head] getNet] getFirstOutput] getInst]
        if {[string match clk_delay* [$pad getName]]} {
            lappend cells $pad
            lappend ladders $buffer_sizes
        }
        choose_sizes $cells $ladders [list head_measure [list $head $branch] $head_leaves($head)] $target
        foreach leaf $head_leaves($head) {
            choose_sizes [list $leaf] [list $leaf_sizes] [list leaf_measure $leaf] [dict get $targets $leaf]
        }
    }
}

estimate_parasitics -placement
set heads [concat $free_heads [lmap inst [$block getInsts] {expr {[is_clock_gate $inst] ? $inst : [continue]}}]]
set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {leaf_arrival $leaf}]]
set pads {}
for {set round 0} {$round < 2} {incr round} {
    lappend pads {*}[pad_heads $heads $leaves [leaf_targets $leaves $free_leaves $latest]]
    detailed_placement
    estimate_parasitics -placement
    trim_leaves $leaves [leaf_targets $leaves $free_leaves $latest]
    detailed_placement
    estimate_parasitics -placement
}
trim_leaves $leaves [leaf_targets $leaves $free_leaves $latest]
detailed_placement
set_dont_touch [get_cells [lmap inst [concat $roots $taps $heads $branches $pads $leaves] {$inst getName}]]

# TREE FIGURES
set ::clock_tree_built 1
read_constraints
set_extraction_rules_file $::env(RC_RULES_SLOW)
estimate_parasitics -placement
report_clock_tree $level_dir/reports/cts_clock.rpt [clock_slew_limit $::env(FLOW_SDC)] "slow corner, placement estimate from the extraction rules"
save_stage cts
