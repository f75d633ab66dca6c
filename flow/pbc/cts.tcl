source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/clock_report.tcl
source flow/common/clock_tree.tcl
source flow/common/view_delays.tcl
source flow/pbc/blocks.tcl
open_stage_corners place

set block [ord::get_db_block]

# FLOORPLAN LINES
# The tree follows the floorplan's own lines: the spine's centre, the middle of channels A and B,
# of both macro rows, and the top of the slices.
set blocks [top_blocks]
set core [$block getCoreArea]
set core_left [clock_um [$core xMin]]
set core_right [clock_um [$core xMax]]
set core_top [clock_um [$core yMax]]
proc block_box {kind index} {
    set box [[dict get $::blocks $kind $index] getBBox]
    return [list [clock_um [$box xMin]] [clock_um [$box yMin]] [clock_um [$box xMax]] [clock_um [$box yMax]]]
}
set slice_top [lindex [block_box slice 0] 3]
set row1_bottom [lindex [block_box ambient 0] 1]
set row1_top [lindex [block_box ambient 0] 3]
set row2_bottom [lindex [block_box ambient 1] 1]
set row2_top [lindex [block_box ambient 1] 3]
set spine_x [expr {([lindex [block_box ambient 2] 2] + [lindex [block_box ambient 4] 0]) / 2.0}]
set channel_a_y [expr {($slice_top + $row1_bottom) / 2.0}]
set channel_b_y [expr {($row1_top + $row2_bottom) / 2.0}]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set port_x [clock_um $port_x]

set clock_net [$block findNet clk]
set sinks {}
foreach iterm [$clock_net getITerms] {
    lappend sinks $iterm
}
foreach iterm $sinks {
    $iterm disconnect
}

# HUBS
# The clock port's root drives hub A in channel A at the spine. There the slice feeds take the
# clock, and one cell later channel A and the spine's first row. The trunk climbs the spine to hub
# B in channel B, where channel B and the spine's second row take it.
set root [clock_buffer clock_root $port_x [expr {$slice_top / 2.0}] $clock_net]
set hub_a_y [expr {$slice_top + 15}]
set hub_b_y [expr {$channel_b_y - 30}]
set slices_west [clock_buffer clock_slices_west [expr {$spine_x - 15}] $hub_a_y $root]
set slices_east [clock_buffer clock_slices_east [expr {$spine_x + 15}] $hub_a_y $root]
set hub_a [clock_buffer clock_hub_a $spine_x $hub_a_y $root]
set hub_b [clock_buffer clock_hub_b $spine_x [expr {$hub_a_y + 15}] $root]
set trunk_nets [list $root $slices_west $slices_east $hub_a $hub_b]

# SIDES, SEGMENTS AND TAPS
# Each side of a channel has a side buffer at its hub. It drives the segment buffers of the inner
# half, placed in that half's middle, and of the outer half, placed where the halves meet, so that
# no trunk net runs much over 1.1 mm. For each segment a second buffer at the hub feeds the clock
# gates of the segment's taps. A segment buffer drives a met4/met5 wire with six taps. The
# spine's rows have a side buffer and one segment each. Every tap is so four cells below the clock
# port, and each drives the leaf buffers of its region. A tap left without sinks is taken out again.
set taps [dict create]
proc add_taps {prefix count x0 y0 x1 y1 segment side} {
    for {set i 0} {$i < $count} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * ($i + 0.5) / $count}]
        set y [expr {$y0 + ($y1 - $y0) * ($i + 0.5) / $count}]
        dict set ::taps ${prefix}$i [list $x $y [clock_buffer clock_tap_${prefix}$i $x $y $segment] $segment $side {}]
    }
}
proc add_side {name x y hub} {
    set net [clock_buffer clock_side_$name $x $y $hub]
    lappend ::trunk_nets $net
    return $net
}
proc add_segment {name x y side} {
    set net [clock_buffer clock_segment_$name $x $y $side]
    lappend ::trunk_nets $net
    return $net
}
set gate_sides {}
foreach {channel y hub hub_y} [list a $channel_a_y $hub_a $hub_a_y b $channel_b_y $hub_b $hub_b_y] {
    foreach {side edge} [list west $core_left east $core_right] {
        set half [expr {$edge - $spine_x}]
        set side_net [add_side ${channel}_$side [expr {$spine_x + ($side eq "west" ? -15 : 15)}] $hub_y $hub]
        foreach {segment from to at} {inner 0.0 0.5 0.25 outer 0.5 1.0 0.5} {
            set x0 [expr {$spine_x + $half * $from}]
            set x1 [expr {$spine_x + $half * $to}]
            set segment_net [add_segment ${channel}_${side}_$segment [expr {$spine_x + $half * $at}] $y $side_net]
            set gate_net [add_side gates_${channel}_${side}_$segment [expr {$spine_x + ($side eq "west" ? -15 : 15)}] [expr {$hub_y + 10}] $hub]
            add_taps ${channel}_${side}_${segment}_ 6 $x0 $y $x1 $y $segment_net $gate_net
            dict set gate_sides $gate_net $y
        }
    }
}
set row1_side [add_side row1 [expr {$spine_x + 15}] [expr {$hub_a_y + 15}] $hub_a]
set row1 [add_segment row1 $spine_x [expr {$row1_bottom - 10}] $row1_side]
add_taps row1_ 4 $spine_x $row1_bottom $spine_x $row1_top $row1 $row1_side
set row2_side [add_side row2 $spine_x [expr {$hub_b_y + 15}] $hub_b]
set row2 [add_segment row2 $spine_x [expr {$row2_bottom - 10}] $row2_side]
add_taps row2_ 4 $spine_x $row2_bottom $spine_x $row2_top $row2 $row2_side

# SINKS
# The slices' pins hang on the slice feed of their side, and every other sink joins the nearest
# tap, the top strip's sinks through the gaps of row 2. Each leaf buffer drives up to 16 sinks
# within 200 um. A clock gate stands one level below a side buffer, so that its sinks keep the
# taps' depth. It drives up to two near leaves itself, or else buffers beside it that drive up to
# four leaves each. The gates of a channel's segment hang on a gate buffer of their own at the hub
# and move onto the channel's middle line, so that its net has no long stubs. The gates of the
# spine's rows hang on the row's side net and move onto the spine's centre line.
set leaf_fanout 16
proc nearest_tap {x y} {
    set best ""
    dict for {name tap} $::taps {
        set distance [expr {abs($x - [lindex $tap 0]) + abs($y - [lindex $tap 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $name]
        }
    }
    return [lindex $best 1]
}
set gates {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [sink_point $iterm] x y
    if {[$inst getMaster] eq [[dict get $blocks slice 0] getMaster]} {
        # The slice's constraints assume a clkbuf_8 at its pin, so a clkbuf_8 just above the pin drives
        # it alone, and the balance pads go in front of that cell.
        set pin_buffer [clock_buffer clock_slice_pin_[$inst getName] $x [expr {$slice_top + 6}] \
            [expr {$x < $spine_x ? $slices_west : $slices_east}] sky130_fd_sc_hd__clkbuf_8]
        $iterm connect $pin_buffer
    } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend gates [list $iterm [nearest_tap $x $y]]
    } else {
        dict update taps [nearest_tap $x $y] tap {
            lset tap 5 [concat [lindex $tap 5] [list $iterm]]
        }
    }
}
set port_gate_taps [dict create]
foreach gate $gates {
    lassign $gate iterm tap_name
    set inst [$iterm getInst]
    set gated_net [[$inst findITerm GCLK] getNet]
    set gated_sinks {}
    foreach sink [$gated_net getITerms] {
        if {[$sink isInputSignal]} {
            lappend gated_sinks $sink
        }
    }

    # A gate that clocks a single SRAM pin stands in a leaf's place, beside the pin on the pin's
    # nearest tap, and drives the pin itself. On a gate buffer it came 1 to 1.4 ns early, and its
    # pads and wire there slowed the gate buffers' long nets past the slew that flat timing allows.
    if {[llength $gated_sinks] == 1 && [[[[lindex $gated_sinks 0] getInst] getMaster] isBlock]} {
        lassign [sink_point [lindex $gated_sinks 0]] pin_x pin_y
        set units [$block getDbUnitsPerMicron]
        $inst setLocation [expr {round($pin_x * $units)}] [expr {round($pin_y * $units)}]
        set tap_name [nearest_tap $pin_x $pin_y]
        $iterm connect [lindex [dict get $taps $tap_name] 2]
        dict set port_gate_taps $tap_name 1
        continue
    }
    foreach sink $gated_sinks {
        $sink disconnect
    }
    set tap [dict get $taps $tap_name]
    set name clock_gate_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set side [lindex $tap 4]
    lassign [$inst getLocation] x y
    if {[dict exists $gate_sides $side]} {
        set y [expr {round([dict get $gate_sides $side] * [$block getDbUnitsPerMicron])}]
    } else {
        set x [expr {round($spine_x * [$block getDbUnitsPerMicron])}]
    }
    $inst setLocation $x $y
    $iterm connect $side
    gate_tree $name $inst $gated_net $gated_sinks $leaf_fanout 4
}

# LEAVES
dict for {name tap} $taps {
    set tap_inst [$block findInst clock_tap_$name]
    if {[llength [lindex $tap 5]] == 0 && ![dict exists $port_gate_taps $name]} {
        odb::dbNet_destroy [lindex $tap 2]
        odb::dbInst_destroy $tap_inst
        continue
    }
    local_tree clock_local_$name [lindex $tap 2] [lindex $tap 5] $leaf_fanout
}

# LEAF SIZES
estimate_parasitics -placement
lassign [size_leaves] light heavy
puts "clock leaves: $light of clkbuf_8 become clkbuf_4 and $heavy clkbuf_16 for their load"

# TRUNK ROUTING
# The trunk nets run on met4 and met5 at twice the layers' spacing, which takes the coupling to
# their neighbours off their load.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
    set_net_routing -layers met4-met5 [get_nets [$net getName]]
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# BALANCE
# Branches whose sinks come early get clkbuf_2 cells in series, as high in the tree as their
# counts allow, chosen for both corners at once against the skew that each allows (0.41 ns at ss,
# 0.15 ns at ff). The slices' pins count the insertion delay of each corner's view behind them. A
# second round mends what the first left.
set balance_scenes [list \
    [list slow [lsearch -inline $::env(MACRO_LIBS_SLOW) *pbc_slice_ss_*.lib] 0.27 0.41] \
    [list fast [lsearch -inline $::env(MACRO_LIBS_FAST) *pbc_slice_ff_*.lib] 0.095 0.15]]
foreach round {1 2} {
    estimate_parasitics -placement
    pad_branches [$block findInst clock_root] [clock_branches] $balance_scenes
    detailed_placement
}
check_placement
hold_clock_tree 1

# TREE FIGURES
# The registers' latencies, and those of the block clock pins: each slice's pin plus its own
# insertion delay, and the SRAM pins as they stand.
estimate_parasitics -placement
set report $level_dir/reports/cts_clock.rpt
report_clock_tree $report [clock_slew_limit $::env(FLOW_SDC)] "slow corner, placement estimate"
report_block_clock_pins $report
save_stage cts
