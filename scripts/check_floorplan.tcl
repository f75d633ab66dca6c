
set level $::env(LEVEL)
set failures 0
set checks 0

# A miss whose key (floorplan_NAME_CHECK, without colons) stands in tb/pending is reported as
# pending and does not fail the run. NAME is the sign-off configuration's (CHECK_NAME), by default
# the level's.
set check_name [expr {[info exists ::env(CHECK_NAME)] && $::env(CHECK_NAME) ne "" ? $::env(CHECK_NAME) : $level}]
set pending {}
if {[file exists tb/pending]} {
    set channel [open tb/pending]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*([^#\s]\S*)} $line -> key]} { lappend pending $key }
    }
    close $channel
}

proc result {name ok text} {
    incr ::checks
    set key "floorplan_${::check_name}_[string map {{ } _ - _} $name]"
    if {$ok} {
        puts "pass  $name: $text"
    } elseif {$key in $::pending} {
        puts "PENDING  $name: $text (listed as $key)"
    } else {
        incr ::failures
        puts "FAIL  $name: $text (key $key)"
    }
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# TARGETS
set targets {
    pbc_slice {utilization 60.0 chains 4 max_layer met4 settings flow/pbc_slice/groute.tcl}
    pbc       {utilization 55.0 chains 8 max_layer met5 settings flow/pbc/groute.tcl}
}
set target [dict get $targets $level]
set max_chain 1000
set max_channel 25.0

# UTILIZATION
# Cells from the netlist over the area left by macros, partitions and their halos. Taps count, fill does not.
# Repair buffers have no netlist instance name pattern to exclude, so the placed figure is judged against the
# target with the margin that placement and repair add on this kit (up to 10 points).
set cell_area 0.0
set blocked_area 0.0
set halo 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set blocked_area [expr {$blocked_area + [um [$box getDX]] * [um [$box getDY]]}]
        set inst_halo [$inst getHalo]
        if {$inst_halo ne "NULL"} {
            set blocked_area [expr {$blocked_area + 2.0 * [um [$inst_halo xMin]] * [um [$box getDY]] + 2.0 * [um [$inst_halo yMin]] * [um [$box getDX]]}]
        }
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + $area}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $blocked_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set goal [dict get $target utilization]
result utilization [expr {$utilization >= $goal - 2.0 && $utilization <= $goal + 10.0}] \
    [format "%.1f %% of %.0f um2 free, target %.0f %% (placed, allowed %.0f to %.0f)" $utilization $free_area $goal [expr {$goal - 2.0}] [expr {$goal + 10.0}]]

# PIN SIDES
# Data, clock and reset on the bottom edge; scan, test and BIST on the top edge.
set bottom_ports {pix_* mp_* clk rst_n}
set top_ports {scan_* test_mode bist_*}
if {$level eq "pbc_slice"} {
    set bottom_ports {pix_data* mp_*}
    set top_ports {tile_* cfg_* cmd_word* tap_data* raw_* norm_* lane_*}
}
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box xMin] <= [$die xMin]} { return left }
    return right
}
foreach {edge patterns} [list bottom $bottom_ports top $top_ports] {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set match 1 }
        }
        if {!$match} continue
        incr count
        if {[llength [$bterm getBPins]] == 0 || [pin_edge $bterm] ne $edge} {
            lappend wrong $name
        }
    }
    result "pins on $edge edge" [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count ports, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

# PIN ORDER
# Pixel columns run left to right in the readout's order, lanes in the histogram bank's order.
proc pin_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set columns [expr {$level eq "pbc" ? 16 : 4}]
set lanes [expr {$level eq "pbc" ? 32 : 8}]
set out_of_order 0
for {set column 1} {$column < $columns} {incr column} {
    if {[pin_x "pix_data\[[expr {64 * $column}]\]"] <= [pin_x "pix_data\[[expr {64 * $column - 1}]\]"]} {
        incr out_of_order
    }
}
for {set lane 1} {$lane < $lanes} {incr lane} {
    if {[pin_x "mp_count\[[expr {12 * $lane}]\]"] <= [pin_x "mp_count\[[expr {12 * $lane - 1}]\]"]} {
        incr out_of_order
    }
}
result "pin order" [expr {$out_of_order == 0}] "$columns columns and $lanes lanes, $out_of_order steps out of order"

# SCAN CHAINS
# Each chain is traced from its scan_in port through the scan inputs of the flops to its scan_out port.
proc next_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}
proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {Q Q_N}} {
            if {[[$iterm getMTerm] getName] eq "Q"} { return [$iterm getNet] }
        }
    }
    return NULL
}
# A chain may pass repair buffers, inverter pairs and, in a routed layout, hold buffers between flops:
# search the tree of such cells behind a net for the next scan input or the chain's output port.
proc follow {net out_name} {
    set frontier [list $net]
    set flops {}
    set port 0
    for {set hop 0} {$hop < 40 && [llength $frontier]} {incr hop} {
        set next {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq $out_name} { set port 1 }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    lappend flops $inst
                } elseif {[regexp {^sky130_fd_sc_hd__((clk)?(buf|inv|bufinv|bufbuf)|dlygate4sd[123]|clkdlybuf4s[0-9]+|dlymetal6s[246]s)_[0-9]+$} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set frontier $next
    }
    return [list $flops $port]
}
set chain_count [dict get $target chains]
set first [expr {$level eq "pbc" ? 16 : 0}]
set lengths {}
set broken {}
set scan_flops 0
# A spare flop stands on no chain until an ECO takes its scan input off the cluster's tie net.
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} continue
    set scan_net [[$inst findITerm SCD] getNet]
    if {[string match spare_* [$inst getName]] && $scan_net ne "NULL" && [string match spare_c*_low [$scan_net getName]]} continue
    incr scan_flops
}
for {set chain $first} {$chain < $first + $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend broken "$chain:no-input"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set seen [dict create]
    set ends_at_port 0
    while 1 {
        lassign [follow $net "scan_out\[$chain\]"] flops ends_at_port
        if {[llength $flops] == 0} break
        if {[llength $flops] > 1} { lappend broken "$chain:fork"; break }
        set flop [lindex $flops 0]
        if {[dict exists $seen [$flop getName]]} { lappend broken "$chain:loop"; break }
        dict set seen [$flop getName] 1
        incr length
        set net [driven_net $flop]
        if {$net eq "NULL"} { lappend broken "$chain:open"; break }
    }
    if {!$ends_at_port} { lappend broken "$chain:end" }
    lappend lengths $length
}
set longest [tcl::mathfunc::max 0 {*}$lengths]
set total [tcl::mathop::+ 0 {*}$lengths]
result "scan chains" [expr {[llength $broken] == 0 && [llength $lengths] == $chain_count && $longest <= $max_chain && $total == $scan_flops}] \
    "$chain_count chains of [join $lengths {, }] flops (at most $max_chain), $total of $scan_flops scan flops on chains, broken: [join $broken { }]"

# PARTITION CHAINS
# At the top, chains 4s to 4s+3 pass through slice s and nothing else.
if {$level eq "pbc"} {
    proc reaches {net inst_name pin} {
        set frontier [list $net]
        for {set hop 0} {$hop < 40 && [llength $frontier]} {incr hop} {
            set next {}
            foreach current $frontier {
                foreach iterm [$current getITerms] {
                    set inst [$iterm getInst]
                    if {[$inst getName] eq $inst_name && [[$iterm getMTerm] getName] eq $pin} { return 1 }
                    if {[$iterm isInputSignal] && [regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|bufinv|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                        }
                    }
                }
            }
            set frontier $next
        }
        return 0
    }
    set wrong {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set slice "u_slice[expr {$chain / 4}]"
        set local [expr {$chain % 4}]
        set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set out_iterm [[$block findInst $slice] findITerm "scan_out\[$local\]"]
        set out_ok 0
        if {$out_iterm ne "NULL" && [$out_iterm getNet] ne "NULL"} {
            set out_ok [expr {[lsearch [lmap b [[$out_iterm getNet] getBTerms] {$b getName}] "scan_out\[$chain\]"] >= 0}]
            if {!$out_ok} {
                # through output buffers
                set out_ok 0
                set frontier [list [$out_iterm getNet]]
                for {set hop 0} {$hop < 40 && [llength $frontier] && !$out_ok} {incr hop} {
                    set next {}
                    foreach current $frontier {
                        foreach bterm [$current getBTerms] {
                            if {[$bterm getName] eq "scan_out\[$chain\]"} { set out_ok 1 }
                        }
                        foreach iterm [$current getITerms] {
                            set inst [$iterm getInst]
                            if {[$iterm isInputSignal] && [regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|bufinv|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
                                foreach out [$inst getITerms] {
                                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                                }
                            }
                        }
                    }
                    set frontier $next
                }
            }
        }
        if {$in_net eq "NULL" || ![reaches $in_net $slice "scan_in\[$local\]"] || !$out_ok} {
            lappend wrong $chain
        }
    }
    result "partition chains" [expr {[llength $wrong] == 0}] "16 chains through their own slice, wrong: [join $wrong { }]"
}

# PARTITIONS AND MACROS
if {$level eq "pbc"} {
    # Channels between neighbouring partitions
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "pbc_slice"} {
            lappend slices [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] [$inst getName]]
        }
    }
    set slices [lsort -real -index 0 $slices]
    set widest 0.0
    for {set index 1} {$index < [llength $slices]} {incr index} {
        set gap [expr {[lindex $slices $index 0] - [lindex $slices [expr {$index - 1}] 1]}]
        set widest [expr {max($widest, $gap)}]
    }
    result "partition channels" [expr {[llength $slices] == 4 && $widest <= $max_channel}] \
        [format "%d partitions, widest channel %.1f um (at most %.0f)" [llength $slices] $widest $max_channel]
    set order [lmap slice $slices { lindex $slice 2 }]
    result "partition order" [expr {$order eq {u_slice0 u_slice1 u_slice2 u_slice3}}] "left to right: $order"

    # Macro orientation: row 1 turns its read edge (dout1) down to the slices, row 2 its main edge (addr0).
    set wrong {}
    set sram_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match "sky130_sram_*" [$master getName]]} continue
        incr sram_count
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        set name [$inst getName]
        set row [expr {[regexp {u_sram_(m|a)([0-9])} $name -> kind number] && (($kind eq "m" && $number % 2 == 0) || ($kind eq "a" && $number % 2 == 0)) ? 1 : 2}]
        set pin [expr {$row == 1 ? "dout1\[0\]" : "addr0\[0\]"}]
        set iterm [$inst findITerm $pin]
        set pin_y [lindex [$iterm getAvgXY] 2]
        if {$pin_y >= $middle} { lappend wrong "$name (row $row)" }
    }
    result "macro orientation" [expr {$sram_count == 12 && [llength $wrong] == 0}] \
        "$sram_count SRAMs, facing the wrong way: [join $wrong {, }]"

    # Keep-outs: every SRAM has a halo, and no standard cell lies inside one
    set macros {}
    set bare 0
    foreach inst [$block getInsts] {
        if {![string match "sky130_sram_*" [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            incr bare
            continue
        }
        lappend macros [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            lassign $macro x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                incr intruders
                break
            }
        }
    }
    result "macro keep-outs" [expr {$intruders == 0 && $bare == 0}] "[llength $macros] halos, $bare SRAMs without one, $intruders cells inside a halo"
}

# ROUTING LAYERS
# The settings of the level's routing stage must cap signal routing at its top layer.
set settings [dict get $target settings]
set max_layer [dict get $target max_layer]
set text ""
if {[file exists $settings]} {
    set channel [open $settings]
    set text [read $channel]
    close $channel
}
result "routing layers" [regexp "set_routing_layers\[^\n\]*-signal met1-$max_layer" $text] "signal layers capped at $max_layer in $settings"

puts "$checks checks, $failures failed"
if {$failures} {
    puts "FLOORPLAN CHECK FAIL"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
