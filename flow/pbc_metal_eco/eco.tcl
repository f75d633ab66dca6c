source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/routed_edit.tcl

# ROUTED BASE
# The base's final database is opened from its own folder, and everything that the stage writes
# goes to this one.
set level_dir $::env(BASE_DIR)
open_stage_corners final
set level_dir $::env(LEVEL_DIR)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source $::env(ECO_NETS)
set base_states [instance_states]
global_route -start_incremental

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name in the base"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the base"
    }
    return $inst
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

# Layers that a net's wire uses, a via giving both of its layers
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            lappend layers [[$decoder getLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# A net whose pins change keeps its wire, but the router may take up part of it to join the new
# pins on met1 to met3, so no net with a wire on met4 or met5 in the base is touched.
set held_layers {met4 met5}
set touched [dict create]
set reconnected {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] $net
    }
}

# The spares, their tie nets and the clock tree are dont_touch, so the mark is lifted for the edit
# and set again after it.
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    touch $old
    set marks {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marks $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $marks {
        $object setDoNotTouch 1
    }
    touch $net
    lappend ::reconnected [format "%-44s %-8s %-40s %s" [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# A net that the ECO taps may be replaced by a copy of it through buffers, the nearest copy to
# INST whose wire stays off the held layers.
proc is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc buffer_copies {net} {
    set seen [dict create]
    set frontier [list $net]
    while {[llength $frontier]} {
        set frontier [lassign $frontier current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] $current
        set driver [$current getFirstOutput]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
            lappend frontier [[[$driver getInst] findITerm A] getNet]
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                lappend frontier [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return [dict values $seen]
}

proc net_distance {net inst} {
    lassign [location $inst] x y
    set best 1e9
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        if {$found} {
            set best [expr {min($best, abs($px / $::dbu - $x) + abs($py / $::dbu - $y))}]
        }
    }
    return $best
}

proc tap_net {net inst {required 1}} {
    set best ""
    foreach copy [buffer_copies $net] {
        if {[llength [lsearch -all -inline -regexp [wire_layers $copy] {met[45]}]]} continue
        set distance [net_distance $copy $inst]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $copy]
        }
    }
    if {$best eq ""} {
        if {!$required} {
            return ""
        }
        error "ECO: [$net getName] has no copy off met4 and met5"
    }
    if {[lindex $best 1] ne $net} {
        puts "ECO: [$net getName] tapped as its copy [[lindex $best 1] getName]"
    }
    return [lindex $best 1]
}

proc new_net {name} {
    return [odb::dbNet_create $::block $name]
}

# SPARES
# The cluster nearest the builder's done flag takes the flag and its logic, and the next nearest
# cluster to the reply register's bit 7 the read logic. A cluster serves only if none of its spares is
# used yet.
proc nearest_cluster {inst {excluded ""}} {
    lassign [location $inst] x y
    set best ""
    foreach tie [$::block getInsts] {
        if {![regexp {^(spare_c[0-9]+)_tie$} [$tie getName] -> cluster] || $cluster eq $excluded} continue
        lassign [location $tie] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $cluster]
        }
    }
    puts [format "ECO: cluster %s at %.0f um from %s" [lindex $best 1] [lindex $best 0] [$inst getName]]
    return [lindex $best 1]
}

set build_done_flop [find_inst {u_memories.u_builder.build_done$_DFF_PP0_}]
set flag_cluster [nearest_cluster $build_done_flop]
proc spare {cluster role} {
    return [find_inst ${cluster}_$role]
}

# CLOCK LEAF
# The flag is an ungated register, so it takes the nearest leaf of the ungated tree: a leaf buffer
# with no clock gate between it and the clock port, whose net stays on met1 to met3.
proc is_gated {buffer} {
    set inst $buffer
    while {1} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return 1
        }
        set net [$input getNet]
        if {$net eq "NULL" || [$net getName] eq "clk"} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        set inst [$driver getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            return 1
        }
    }
}

proc nearest_leaf {inst} {
    lassign [location $inst] x y
    set best ""
    foreach buffer [$::block getInsts] {
        if {![string match clock_*leaf* [$buffer getName]]} continue
        set net [[$buffer findITerm X] getNet]
        if {$net eq "NULL" || [llength [lsearch -all -inline -regexp [wire_layers $net] {met[45]}]]} continue
        lassign [location $buffer] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        if {[is_gated $buffer]} continue
        set best [list $distance $net $buffer]
    }
    puts [format "ECO: clock leaf %s at %.0f um" [[lindex $best 2] getName] [lindex $best 0]]
    return [lindex $best 1]
}

# FLAG LOGIC
# flag_next = ~results_end & (flag | (abandon & column_enable & ~build_done)),
# abandon = mbist state[0] | state[1]
set column_enable_n [new_net eco_column_enable_n]
set abandon_armed [new_net eco_abandon_armed]
set abandon_set_n [new_net eco_abandon_set_n]
set flag [new_net eco_build_abandoned]
set flag_n [new_net eco_build_abandoned_n]
set flag_next [new_net eco_build_abandoned_next]

set inverter [spare $flag_cluster inv0]
reconnect $inverter A [tap_net [find_net $eco_column_enable] $inverter]
reconnect $inverter Y $column_enable_n

set armed [spare $flag_cluster nor0]
reconnect $armed A $column_enable_n
reconnect $armed B [tap_net [find_net $eco_build_done] $armed]
reconnect $armed Y $abandon_armed

set set_term [spare $flag_cluster oai0]
reconnect $set_term A1 [tap_net [find_net $eco_mbist_state0] $set_term]
reconnect $set_term A2 [tap_net [find_net $eco_mbist_state1] $set_term]
reconnect $set_term B1 $abandon_armed
reconnect $set_term Y $abandon_set_n

set flag_inverter [spare $flag_cluster inv1]
reconnect $flag_inverter A $flag
reconnect $flag_inverter Y $flag_n

set next_term [spare $flag_cluster aoi0]
reconnect $next_term A1 $flag_n
reconnect $next_term A2 $abandon_set_n
reconnect $next_term B1 [tap_net [find_net $eco_results_end] $next_term]
reconnect $next_term Y $flag_next

# FLAG REGISTER
# Reset as the done flag's. The flop goes into the top chain between the nearest pair of scan
# neighbours whose link stays off the held layers, with the later one's scan enable.
proc chain_link {flop} {
    set best ""
    foreach inst [$::block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set scan_input [$inst findITerm SCD]
        if {$scan_input eq "NULL" || [set link [$scan_input getNet]] eq "NULL"} continue
        set driver [$link getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm SCD] eq "NULL"} continue
        set scan_loads [lmap iterm [$link getITerms] {expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}}]
        if {[llength $scan_loads] != 1} continue
        set distance [net_distance $link $flop]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        if {[llength [lsearch -all -inline -regexp [wire_layers $link] {met[45]}]]} continue
        set best [list $distance $inst $link]
    }
    puts [format "ECO: chain link %s into %s/SCD at %.0f um" [[lindex $best 2] getName] [[lindex $best 1] getName] [lindex $best 0]]
    return [lrange $best 1 2]
}

set flop [spare $flag_cluster flop0]
reconnect $flop D $flag_next
reconnect $flop CLK [nearest_leaf $flop]
reconnect $flop RESET_B [tap_net [find_net $eco_build_done_reset] $flop]
lassign [chain_link $flop] next_flop link
reconnect $flop SCE [tap_net [[$next_flop findITerm SCE] getNet] $flop]
reconnect $flop SCD $link
reconnect $flop Q $flag
reconnect $next_flop SCD $flag

# STATUS READ
# A second register samples select & flag with the read, and the reply's bit 7 at depth 2 takes
# its old input OR that register. The read data's decode into depth 1, the reply's longest path,
# gains nothing: a mux there, 110 um from its driver, took 1.17 ns on that path.
proc spare_free {cluster roles} {
    foreach role $roles {
        set inst [spare $cluster $role]
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_c*_low [[$iterm getNet] getName]])} {
                set free 0
            }
        }
        if {$free} {
            return $inst
        }
    }
    error "ECO: $cluster has no free spare of $roles"
}

proc gate {cluster roles inputs name} {
    set inst [spare_free $cluster $roles]
    set output [new_net $name]
    foreach {pin net} $inputs {
        reconnect $inst $pin $net
    }
    reconnect $inst [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}] $output
    return $output
}

set reply_flop [find_inst $eco_reply_bit]
set read_cluster [nearest_cluster $reply_flop $flag_cluster]

# select & flag, from a proved select net or its complement off the held layers, or else from a
# proved pair of nets whose AND is the select, each taken as it is or inverted
set sample ""
foreach name $eco_status_selects {
    if {[set select [tap_net [find_net $name] $reply_flop 0]] ne ""} {
        set sample_n [gate $read_cluster {nand0 nand1} [list A $select B $flag] eco_status_sample_n]
        set sample [gate $read_cluster {inv0 inv1 inv2} [list A $sample_n] eco_status_sample]
        break
    }
}
if {$sample eq ""} {
    foreach name $eco_status_selects_inverted {
        if {[set select_n [tap_net [find_net $name] $reply_flop 0]] ne ""} {
            set sample [gate $read_cluster {nor0 nor1} [list A $select_n B $flag_n] eco_status_sample]
            break
        }
    }
}
if {$sample eq ""} {
    foreach pair $eco_status_select_pairs {
        lassign $pair name_a invert_a name_b invert_b
        set net_a [tap_net [find_net $name_a] $reply_flop 0]
        set net_b [tap_net [find_net $name_b] $reply_flop 0]
        if {$net_a eq "" || $net_b eq ""} continue
        if {$invert_b && !$invert_a} {
            lassign [list $net_b $net_a $invert_b $invert_a] net_a net_b invert_a invert_b
        }
        if {$invert_a && $invert_b} {
            set select [gate $read_cluster {nor0 nor1} [list A $net_a B $net_b] eco_status_select]
            set sample_n [gate $read_cluster {nand0 nand1} [list A $select B $flag] eco_status_sample_n]
            set sample [gate $read_cluster {inv0 inv1 inv2} [list A $sample_n] eco_status_sample]
        } elseif {$invert_a} {
            set term_n [gate $read_cluster {nand0 nand1} [list A $net_b B $flag] eco_status_sample_term_n]
            set sample [gate $read_cluster {nor0 nor1} [list A $net_a B $term_n] eco_status_sample]
        } else {
            set sample_n [gate $read_cluster {nand2} [list A $net_a B $net_b C $flag] eco_status_sample_n]
            set sample [gate $read_cluster {inv0 inv1 inv2} [list A $sample_n] eco_status_sample]
        }
        puts "ECO: STATUS select from $name_a ($invert_a) and $name_b ($invert_b)"
        break
    }
}
if {$sample eq ""} {
    error "ECO: no net or pair of nets for the STATUS select stays off met4 and met5"
}

# The sampling register: reset, clock, scan enable and chain as for the flag
set sampled [new_net eco_status_abandoned]
set sample_flop [spare $read_cluster flop0]
reconnect $sample_flop D $sample
reconnect $sample_flop CLK [nearest_leaf $sample_flop]
reconnect $sample_flop RESET_B [tap_net [find_net $eco_build_done_reset] $sample_flop]
lassign [chain_link $sample_flop] next_flop link
reconnect $sample_flop SCE [tap_net [[$next_flop findITerm SCE] getNet] $sample_flop]
reconnect $sample_flop SCD $link
reconnect $sample_flop Q $sampled
reconnect $next_flop SCD $sampled

# Bit 7 at depth 2: D | sampled
set reply_d [tap_net [find_net $eco_reply_bit_d] $reply_flop]
set merged_n [gate $read_cluster {nor0 nor1} [list A $reply_d B $sampled] eco_reply_bit_n]
set merged [gate $read_cluster {inv0 inv1 inv2} [list A $merged_n] eco_reply_bit]
reconnect $reply_flop D $merged

# RECONNECTED PINS
set channel [open $level_dir/reports/eco_pins.rpt w]
puts $channel [format "%-44s %-8s %-40s %s" instance pin "base net" "ECO net"]
puts $channel [join $reconnected \n]
close $channel
set used {}
foreach line $reconnected {
    if {[string match spare_* [lindex $line 0]]} {
        lappend used [lindex $line 0]
    }
}
set channel [open $level_dir/reports/eco_spares.txt w]
puts $channel [join [lsort -unique $used] \n]
close $channel
puts "ECO: [llength $reconnected] pins reconnected, [dict size $touched] nets touched, [llength [lsort -unique $used]] spares used"

# No reconnected net may carry a held layer in the base.
set held {}
dict for {name net} $touched {
    foreach layer [wire_layers $net] {
        if {$layer in $held_layers} {
            lappend held "$name ($layer)"
        }
    }
}
if {[llength $held]} {
    error "ECO: nets with wires on a held layer: [join $held {, }]"
}

# ROUTE
# The touched nets keep their wires, and the routes go on from them on met1 to met3. The detailed
# router keeps its whole stack, since it routes anew every net with wire above its top layer.
set_routing_layers -signal met1-met3
set_net_routing -layers met1-met3 [get_nets [lmap name [dict keys $touched] {string map {\\ {}} $name}]]
global_route -end_incremental

detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -bridge_antennas \
    -output_drc $level_dir/reports/eco_drc.rpt -verbose 1
check_route $level_dir/reports/eco_drc.rpt
check_antennas -report_file $level_dir/reports/eco_antenna.rpt

# Nothing placed may have changed.
set after [instance_states]
set changed {}
dict for {name state} $base_states {
    if {![dict exists $after $name] || [dict get $after $name] ne $state} {
        lappend changed $name
    }
}
if {[llength $changed] || [dict size $after] != [dict size $base_states]} {
    error "ECO: [llength $changed] cells changed, [expr {[dict size $after] - [dict size $base_states]}] added"
}

# ROUTED EDIT
# The base's final stage leaves a layout that the router takes as it is, but the router may still
# move a standing wire to make way. The next step therefore takes every untouched net's wire from
# the base's layout and checks the result, so this stage writes its layout and the names of the
# nets that it may change.
save_def eco
set channel [open $level_dir/reports/eco_nets_routed.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
