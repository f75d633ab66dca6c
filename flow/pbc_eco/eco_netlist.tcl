source flow/common/setup.tcl
source flow/common/scan.tcl
source $::env(ECO_BASE_SCAN)

# NEW NETLIST
read_libraries slow
read_kit_lefs
read_verilog $::env(NETLIST)
link_design pbc
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# The netlist takes the scan flops of the base layout: each flop is swapped for its scan twin,
# at the size that it has in the base, so that the routed base keeps its flops as they are.
swap_scan_flops scan_en
set resized 0
dict for {name master} $base_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [$db findMaster $master]
        incr resized
    }
}
puts "flops at their base size: $resized resized"

# NEW FLOPS IN THE CHAIN ORDER
# A new flop goes into the base's order just ahead of the first base flop that it feeds, or else
# just behind the first that feeds it, so that its scan wires stay as short as its own.
set order {}
dict for {port flops} $base_chains {
    lappend order {*}$flops
}
set on_chain [dict create]
foreach name $order {
    dict set on_chain $name 1
}

proc flop_inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE} && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc cell_outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Breadth-first search through logic, forward from the flop's output or back from its inputs,
# to the first flop of the base
proc base_neighbour {inst direction} {
    if {$direction eq "forward"} {
        set frontier [cell_outputs $inst]
    } else {
        set frontier [flop_inputs $inst]
    }
    set seen [dict create]
    for {set level 0} {$level < 6 && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {[$cell getName] eq [$inst getName] || [[$cell getMaster] isBlock]} continue
                if {$direction eq "forward" && ![$iterm isInputSignal]} continue
                if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
                if {[dict exists $::on_chain [$cell getName]]} {
                    return [$cell getName]
                }
                if {[$cell findITerm SCD] ne "NULL"} continue
                if {$direction eq "forward"} {
                    lappend next {*}[cell_outputs $cell]
                } else {
                    foreach pin [$cell getITerms] {
                        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                            lappend next [$pin getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return ""
}

set ahead [dict create]
set behind [dict create]
set new_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $on_chain [$inst getName]]} continue
    lappend new_flops $inst
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
    set neighbour [base_neighbour $inst forward]
    if {$neighbour ne ""} {
        dict lappend ahead $neighbour [$inst getName]
        continue
    }
    set neighbour [base_neighbour $inst backward]
    if {$neighbour eq ""} {
        error "new flop [$inst getName] has no flop of the base within six levels of logic"
    }
    dict lappend behind $neighbour [$inst getName]
}
set merged {}
foreach name $order {
    if {[dict exists $ahead $name]} {
        lappend merged {*}[dict get $ahead $name]
    }
    lappend merged $name
    if {[dict exists $behind $name]} {
        lappend merged {*}[dict get $behind $name]
    }
}
puts "new flops on the chains: [llength $new_flops], [expr {[llength $merged] - [llength $order]}] placed in the order"
if {[llength $merged] != [llength $order] + [llength $new_flops]} {
    error "the chain order lost or repeated flops"
}

# CHAINS
# A chain keeps the last flop that it has in the base while the flops after it still fit into the
# chains that follow, so that its end and output pin keep their wires. The chains after the first
# one that cannot are cut into equal lengths again. Each such cut lies within end_window flops of
# the equal one, at a flop whose output drives the fewest pins in the base and, among those, the one
# that stands nearest the chain's output pin. A chain that ended on a heavily loaded flop reached its
# pin through that flop's repair buffers and missed setup there by 0.14 ns in a trial. A chain never
# ends on the reset synchronizer's first stage, nor on a new flop, which has no place yet.
set max_length 1000
set end_window 6
set ports [lsort -integer [dict keys $base_chains]]
set chain_count [llength $ports]
set total [llength $merged]
set first 0
set recut ""
set buffer [$db findMaster sky130_fd_sc_hd__buf_2]
foreach port $ports chain [lsearch -all $ports *] {
    set left [expr {$chain_count - $chain - 1}]
    set last [expr {[lsearch -exact $merged [lindex [dict get $base_chains $port] end]] + 1}]
    # Equal chains with both ends moved by the window must stay within the limit.
    set room [expr {$max_length - 2 * $end_window}]
    if {$recut eq "" && ($last - $first > $room || $total - $last > $left * $room)} {
        set recut $chain
        set recut_first $first
    }
    if {$recut ne "" && $left == 0} {
        set last $total
    } elseif {$recut ne ""} {
        set last [expr {$recut_first + ($chain - $recut + 1) * ($total - $recut_first) / ($chain_count - $recut)}]
        lassign [dict get $scan_out_pins $port] pin_x pin_y
        set best ""
        for {set end [expr {$last - $end_window}]} {$end <= $last + $end_window} {incr end} {
            set name [lindex $merged $end-1]
            if {![dict exists $base_locations $name] || [string match {u_reset_sync.stages\[0\]*} $name]} continue
            lassign [dict get $base_locations $name] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            set loads [dict get $base_loads $name]
            if {$best eq "" || $loads < [lindex $best 2] || ($loads == [lindex $best 2] && $distance < [lindex $best 1])} {
                set best [list $end $distance $loads]
            }
        }
        set last [lindex $best 0]
    }
    if {[string match {u_reset_sync.stages\[0\]*} [lindex $merged $last-1]]} {
        set merged [lreplace $merged $last-2 $last-1 [lindex $merged $last-1] [lindex $merged $last-2]]
    }
    set previous [signal_net [$block findBTerm "scan_in\[$port\]"] "scan_in\[$port\]"]
    foreach name [lrange $merged $first $last-1] {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        set previous [signal_net [$inst findITerm Q] "${name}_scan_q"]
    }
    set to [$block findBTerm "scan_out\[$port\]"]
    free_output_port $to
    set output [odb::dbNet_create $block "scan_out\[$port\]"]
    $to connect $output
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$port"]
    [$driver findITerm A] connect $previous
    [$driver findITerm X] connect $output
    puts "scan chain $port: [expr {$last - $first}] flops, [expr {$recut eq "" || $chain < $recut ? "its base end" : "cut again"}]"
    if {$last - $first > $max_length} {
        error "scan chain $port: [expr {$last - $first}] flops, more than $max_length"
    }
    set first $last
}

write_verilog $::env(ECO_NETLIST)
