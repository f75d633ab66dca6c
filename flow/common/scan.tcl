# Scan twin of a flop master: sky130_fd_sc_hd__dfrtp_1 has sky130_fd_sc_hd__sdfrtp_1, and the enable flop
# edfxtp_1 has sedfxtp_1. Both keep the pin names of the plain flop and add SCD and SCE.
proc scan_twin {master} {
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        error "no scan twin for [$master getName]"
    }
    return $twin
}

proc plain_flops {{exclude {}}} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[scan_twin [$inst getMaster]] eq ""} continue
        set name [$inst getName]
        set skipped 0
        foreach pattern $exclude {
            if {[string match $pattern $name]} {
                set skipped 1
            }
        }
        if {!$skipped} {
            lappend flops $inst
        }
    }
    return $flops
}

# Cell area once the flops are swapped, in square microns
proc scan_cell_area {{exclude {}}} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    foreach inst [plain_flops $exclude] {
        set master [$inst getMaster]
        set twin [scan_twin $master]
        set area [expr {$area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight]}]
    }
    return [expr {$area / $units / $units}]
}

# SCAN SWAP
# Each plain flop is rebuilt as its scan twin under the same name and on the same nets, with its scan
# enable on the enable port. The scan inputs stay open until the chains are stitched by location.
proc swap_scan_flops {enable_port {exclude {}}} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [plain_flops $exclude] {
        set name [$inst getName]
        set twin [scan_twin [$inst getMaster]]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set swapped [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            [$swapped findITerm $pin] connect $net
        }
        [$swapped findITerm SCE] connect $enable
        incr count
    }
    global_connect
    puts "scan swap: $count flops"
    return $count
}

# Removes the constant driver that the netlist gives an unused output port, with the net, so that
# the port can take a new one.
proc free_output_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set others 0
            foreach pin [$driver getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
                    incr others
                }
            }
            if {$others == 0 && [llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc signal_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# SCAN STITCHING
# After a first global placement the scan flops are ordered along a path that snakes through bands
# of the core, left to right and back, and the path is cut into chains of equal length. Chain k runs
# from port in_port[first_port + k] to out_port[first_port + k], whose net a buffer drives from the
# last flop. No chain ends on a flop named by end_exclude (a synchronizer's first stage): such a flop
# changes places with the one before it.
proc stitch_scan_chains {chain_count in_port out_port {exclude {}} {band_height 20.0} {first_port 0} {end_exclude {}}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set band [expr {int($band_height * $units)}]

    set keyed {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        set skipped 0
        foreach pattern $exclude {
            if {[string match $pattern [$inst getName]]} {
                set skipped 1
            }
        }
        if {$skipped} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set total [llength $ordered]
    if {$total == 0} {
        error "no scan flops to stitch"
    }

    set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
    set first 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set last [expr {($chain + 1) * $total / $chain_count}]
        set end [expr {$last - 1}]
        foreach pattern $end_exclude {
            if {[string match $pattern [[lindex $ordered $end 2] getName]]} {
                set ordered [lreplace $ordered $end-1 $end [lindex $ordered $end] [lindex $ordered $end-1]]
            }
        }
        set port [expr {$first_port + $chain}]
        set from [$block findBTerm "$in_port\[$port\]"]
        set previous [$from getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "$in_port\[$port\]"]
            $from connect $previous
        }
        for {set index $first} {$index < $last} {incr index} {
            set inst [lindex $ordered $index 2]
            [$inst findITerm SCD] connect $previous
            set previous [signal_net [$inst findITerm Q] "[$inst getName]_scan_q"]
        }

        set to [$block findBTerm "$out_port\[$port\]"]
        free_output_port $to
        set output [odb::dbNet_create $block "$out_port\[$port\]"]
        $to connect $output
        set driver [odb::dbInst_create $block $buffer "${out_port}_buffer_$port"]
        [$driver findITerm A] connect $previous
        [$driver findITerm X] connect $output
        lassign [[lindex $ordered [expr {$last - 1}] 2] getLocation] x y
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        puts "scan chain $port: [expr {$last - $first}] flops"
        set first $last
    }
    global_connect
}
