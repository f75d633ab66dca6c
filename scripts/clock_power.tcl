set run_dir $::env(SIGNOFF_POWER_DIR)
set out_file $::env(CLOCK_POWER_REPORT)

# SIGN-OFF'S INPUTS
# The libraries, layout, typical SPEF, port loads and activity of sign-off's own power run
namespace eval ::so {}
set channel [open $run_dir/power.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^set ::so::(tcl|here|libs|odb|spef|annotate) } $line]} {
        eval $line
    }
}
close $channel
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $run_dir
source ports.sdc
source $::so::annotate
set scene [sta::cmd_scene]

set block [ord::get_db_block]

# TREE WALK, as in the clock tree report: buffers, inverters and gates from the clock port
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return "" }
    if {[string match *dlclkp* $name]} { return gate }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    if {$inputs != 1 || $outputs != 1} { return "" }
    return buffer
}
set root [[$block findBTerm clk] getNet]
set tree [dict create]
set sinks [dict create]
set sink_pins [dict create]
set tree_nets [list $root]
set pending [list $root]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *ANTENNA* [[$inst getMaster] getType]]} continue
        set kind [cell_kind [$inst getMaster]]
        if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} { set kind "" }
        if {$kind ne ""} {
            dict set tree [$inst getName] $kind
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                    lappend tree_nets [$out getNet]
                }
            }
        } else {
            set master [$inst getMaster]
            set sink_kind [expr {[$master isBlock] ? ([string match sky130_sram* [$master getName]] ? "SRAM" : "block") : "register"}]
            dict set sinks [$inst getName] $sink_kind
            dict lappend sink_pins [$inst getName] [[$iterm getMTerm] getName]
        }
    }
}

proc power_of {name} {
    set inst [sta::find_instance $name]
    return [sta::instance_power $inst $::scene]
}

# WHOLE LEVEL, as sign-off's table has it
set total {0.0 0.0 0.0 0.0}
foreach inst [sta::network_leaf_instances] {
    set total [lmap a $total b [sta::instance_power $inst $scene] {expr {$a + $b}}]
}

# TREE CELLS AND NETS
# Switching power of a net is split by its wire and pin capacitance. The port's own net has no
# driving instance, so its switching is computed from its capacitance and the port's activity.
set volts 1.8
set sums [dict create]
foreach key {buffer_internal buffer_switching buffer_leakage gate_internal gate_switching gate_leakage wire pin root} {
    dict set sums $key 0.0
}
dict for {name kind} $tree {
    lassign [power_of $name] internal switching leakage
    dict set sums ${kind}_internal [expr {[dict get $sums ${kind}_internal] + $internal}]
    dict set sums ${kind}_switching [expr {[dict get $sums ${kind}_switching] + $switching}]
    dict set sums ${kind}_leakage [expr {[dict get $sums ${kind}_leakage] + $leakage}]
}
set checked 0.0
foreach net $tree_nets {
    set sta_net [sta::find_net [$net getName]]
    set wire_cap [sta::Net_wire_capacitance $sta_net $scene max]
    set pin_cap [sta::Net_pin_capacitance $sta_net $scene max]
    set density ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set density [lindex [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] activity] 0]
        }
    }
    if {$net eq $root} {
        set density [lindex [get_property [get_ports clk] activity] 0]
    }
    set per_farad [expr {0.5 * $volts * $volts * $density}]
    dict set sums wire [expr {[dict get $sums wire] + $wire_cap * $per_farad}]
    dict set sums pin [expr {[dict get $sums pin] + $pin_cap * $per_farad}]
    if {$net eq $root} {
        dict set sums root [expr {($wire_cap + $pin_cap) * $per_farad}]
    } else {
        set checked [expr {$checked + ($wire_cap + $pin_cap) * $per_farad}]
    }
}

# SINKS
# Internal power of the sinks as sign-off computes it, and again with every pin but the clock held
# still (density 0, duty kept): what the clock alone costs in them.
set sink_full [dict create register 0.0 SRAM 0.0 block 0.0]
dict for {name kind} $sinks {
    dict set sink_full $kind [expr {[dict get $sink_full $kind] + [lindex [power_of $name] 0]}]
}
# Reading an activity after a change propagates them all again, so every pin is read before any is set.
set still {}
dict for {name kind} $sinks {
    set inst [sta::find_instance $name]
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin direction] eq "internal"} continue
        if {[get_property $pin lib_pin_name] in [dict get $sink_pins $name]} continue
        lappend still [list $pin [lindex [get_property $pin activity] 1]]
    }
}
foreach entry $still {
    sta::set_power_pin_activity {*}[linsert $entry 1 0]
}
set sink_clock [dict create register 0.0 SRAM 0.0 block 0.0]
dict for {name kind} $sinks {
    dict set sink_clock $kind [expr {[dict get $sink_clock $kind] + [lindex [power_of $name] 0]}]
}

# REPORT
proc mw {watts} { format %.3f [expr {$watts * 1e3}] }
set counts [dict create]
dict for {name kind} $sinks { dict incr counts $kind }
set out [open $out_file w]
puts $out "run: $run_dir"
puts $out "layout $::so::odb, parasitics $::so::spef, activity $::so::annotate"
puts $out "level total (sign-off's method): internal [mw [lindex $total 0]] switching [mw [lindex $total 1]] leakage [mw [lindex $total 2]] total [mw [lindex $total 3]] mW"
puts $out "tree: [dict size $tree] cells ([llength [lsearch -all [dict values $tree] gate]] gates), [llength $tree_nets] nets; sinks: $counts"
puts $out "(a) sinks' internal, all pins switching: registers [mw [dict get $sink_full register]] SRAMs [mw [dict get $sink_full SRAM]] mW"
puts $out "(a) sinks' internal, clock alone:        registers [mw [dict get $sink_clock register]] SRAMs [mw [dict get $sink_clock SRAM]] mW"
puts $out "(b) tree buffers internal [mw [dict get $sums buffer_internal]] mW, clock gates internal [mw [dict get $sums gate_internal]] mW"
puts $out "    leakage: buffers [mw [dict get $sums buffer_leakage]] gates [mw [dict get $sums gate_leakage]] mW"
puts $out "(c) switching of the tree's nets: wire [mw [dict get $sums wire]] mW, pin [mw [dict get $sums pin]] mW (port net [mw [dict get $sums root]] mW)"
puts $out "    check: drivers' switching by instance [mw [expr {[dict get $sums buffer_switching] + [dict get $sums gate_switching]}]] mW against [mw $checked] mW from the capacitances"
close $out
puts [exec cat $out_file]
