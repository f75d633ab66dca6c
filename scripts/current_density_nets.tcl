set run_dir $::env(CURRENT_SIGNOFF_DIR)
set corner $::env(CURRENT_CORNER)
set mode $::env(CURRENT_MODE)
set part $::env(CURRENT_PART)
set out_file $::env(CURRENT_OUT)

# SIGN-OFF'S INPUTS
# The layout and SPEF of sign-off's timing run of this mode and corner, with the port loads and
# activity of its power run. The power takes the power run's libraries with the corner's standard
# cells, and the nets take the timing run's libraries.
set timing_dir $run_dir/timing/$mode/$corner
namespace eval ::so {}
proc settings {script names} {
    set channel [open $script]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set ::so::(\w+) } $line -> name] && $name in $names} {
            eval $line
        }
    }
    close $channel
}
settings $timing_dir/sta.tcl {libs odb spef}
set cell_lib [lsearch -inline -glob $::so::libs */sky130_fd_sc_hd__*.lib]
if {$part eq "power"} {
    settings $run_dir/power/power.tcl libs
    set ::so::libs [lmap lib $::so::libs { expr {[string match */sky130_fd_sc_hd__*.lib $lib] ? $cell_lib : $lib} }]
}
settings $run_dir/power/power.tcl annotate
foreach file [list $cell_lib {*}$::so::libs $::so::odb $::so::spef $timing_dir/effective.sdc $run_dir/power/ports.sdc \
    $::so::annotate] {
    if {![file readable $file]} { error "cannot read $file" }
}

foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $run_dir/power
source ports.sdc
source $::so::annotate
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set out [open $out_file w]
puts $out [join [list corner $corner $mode [file tail $cell_lib] [file tail $::so::spef]] \t]

# POWER
# The same sum as sign-off's instance table, and the standard cells' share of it, whose ratio between
# corners scales the supply currents
if {$part eq "power"} {
    set total 0.0
    set cells 0.0
    foreach inst [sta::network_leaf_instances] {
        set watts [lindex [sta::instance_power $inst $scene] 3]
        set total [expr {$total + $watts}]
        if {[string match sky130_fd_sc_hd__* [get_property $inst ref_name]]} {
            set cells [expr {$cells + $watts}]
        }
    }
    puts $out [join [list power $total $cells] \t]
    close $out
    puts "current density power: written to $out_file"
    exit
}

# The mode's constraints, for the routed slews. Sign-off wrote them with loads in fF, so the units
# change first, and an output's load must read the same before and after.
set output_net NULL
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$bterm getName]
            set output_net [[sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] net]
        }
    }
    if {$output_net ne "NULL"} break
}
if {$output_net eq "NULL"} { error "no output port driven by a cell" }
set before [$output_net capacitance $scene max]
set_cmd_units -time ns -capacitance fF -resistance kOhm
source $timing_dir/effective.sdc
set after [$output_net capacitance $scene max]
if {abs($after - $before) > 0.01 * $before} {
    error "the load of $output changes from $before to $after F with the mode's constraints"
}
puts $out [join [list period [get_property [get_clocks clk] period]] \t]

proc workload_rate {iterm} {
    set name [string map {\\ {} / .} "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"]
    if {[info exists ::so::activity($name)]} { return [lindex $::so::activity($name) 0] }
    return -
}

# The fastest edge at the driver, with the net's whole load
proc net_line {kind net instance cell pin_name rate gated} {
    if {$instance eq "-"} {
        set pin [sta::find_pin $pin_name]
        set sta_net [sta::find_net [$net getName]]
    } else {
        set pin [sta::find_pin "$instance/$pin_name"]
        set sta_net [$pin net]
    }
    if {$pin eq "NULL" || $sta_net eq "NULL"} { error "the timer does not find net [$net getName] or its driver" }
    set slew [expr {min([get_property $pin slew_min_rise], [get_property $pin slew_min_fall])}]
    set driver [expr {$instance eq "-" ? [[ord::get_db_block] findBTerm $pin_name] : \
        [[[ord::get_db_block] findInst $instance] findITerm $pin_name]}]
    return [join [list [join [list net [$net getName] $kind $instance $cell $pin_name $rate $gated \
        [$sta_net capacitance $::scene max] [$sta_net pin_capacitance $::scene max] $slew] \t] \
        [pin_lines $net $driver]] \n]
}

# Each pin of the net with its box and load, for the load downstream of each wire. A port's load is
# what the net's pins carry beyond its cells' pins.
proc pin_lines {net driver} {
    set lines {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set port [expr {$pin eq "NULL" ? "NULL" : [$pin liberty_port]}]
        set load [expr {$port eq "NULL" ? 0.0 : [$port capacitance $::scene max]}]
        set box [$iterm getBBox]
        lappend lines [join [list pin "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$iterm eq $driver}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] $load] \t]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend lines [join [list pin [$bterm getName] [expr {$bterm eq $driver}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] -] \t]
    }
    return [join $lines \n]
}

proc driver_line {kind iterm gated} {
    set inst [$iterm getInst]
    return [net_line $kind [$iterm getNet] [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        [workload_rate $iterm] $gated]
}

# CLOCK TREE
# Buffers, inverters and clock gates from the clock port. A net below a gate is marked, since the
# check takes it at the full clock whatever the workload did.
proc tree_cell {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 0 }
    if {[string match *dlclkp* [$master getName]]} { return [expr {[[$iterm getMTerm] getName] eq "CLK"}] }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}
set port [$block findBTerm clk]
set clock_nets [dict create [[$port getNet] getName] 1]
puts $out [net_line clock [$port getNet] - port clk - 0]
set pending [list [list [$port getNet] 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net gated
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![tree_cell $iterm]} continue
        set inst [$iterm getInst]
        set gate [string match *dlclkp* [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set next [$output getNet]
            if {[dict exists $clock_nets [$next getName]]} continue
            dict set clock_nets [$next getName] 1
            lappend pending [list $next [expr {$gated || $gate}]]
            puts $out [driver_line clock $output [expr {$gated || $gate}]]
        }
    }
}

# STRONG DRIVERS
# Signal nets driven by a cell of x4 or more, at the workload's toggle rate. A net that the router
# marked as a clock but the walk did not reach is taken at the full clock as well.
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $clock_nets [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[$net getSigType] eq "CLOCK"} {
            puts $out [driver_line clock $iterm 0]
        } elseif {[regexp {_(4|8|12|16)$} [[[$iterm getInst] getMaster] getName]]} {
            puts $out [driver_line signal $iterm 0]
        }
    }
}
close $out
puts "current density nets: [dict size $clock_nets] clock nets written to $out_file"
