# CLOCK TREE FIGURES
# Latency is the late arrival of the rising edge at each register's clock pin, at the corner
# loaded in the session. Skew is the spread of those latencies, without derates or uncertainty.
proc register_latencies {clock} {
    set latencies {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        lappend latencies [list $arrival [get_full_name $pin]]
    }
    return [lsort -real -index 0 $latencies]
}

# Pins of the clock network: ports, buffers, gates and register clock pins
proc clock_tree_pins {} {
    set pins {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend pins $source
        }
    }
    foreach pin [get_pins -hierarchical *] {
        if {[sta::is_clock $pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc pin_slew {pin} {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
            set slew [expr {max($slew, $value)}]
        }
    }
    return $slew
}

# The SDC's slew limit on clock pins: set_max_transition -clock_path where it is given, else the
# limit on the whole design. Files that the SDC sources are read too.
proc sdc_clock_slew_limit {file} {
    set design ""
    set clock_path ""
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    foreach line $lines {
        set words [string trim $line]
        if {[regexp {^source\s+(constraints/\S+)$} $words -> sourced]} {
            lassign [sdc_clock_slew_limit $sourced] inner_design inner_clock
            if {$inner_design ne ""} { set design $inner_design }
            if {$inner_clock ne ""} { set clock_path $inner_clock }
        } elseif {[regexp {^set_max_transition\s+(.*)$} $words -> arguments]} {
            if {[regexp {^(-clock_path\s+)?([0-9.]+)\s+(.*)$} $arguments -> flag value objects]} {
                if {$flag ne ""} {
                    set clock_path $value
                } elseif {[string match {*current_design*} $objects]} {
                    set design $value
                }
            }
        }
    }
    return [list $design $clock_path]
}

proc clock_slew_limit {file} {
    lassign [sdc_clock_slew_limit $file] design clock_path
    if {$clock_path ne ""} {
        return $clock_path
    }
    return $design
}

# Writes latency, skew and the slew of every clock-tree pin against the limit to the report, and
# returns the pins over the limit.
proc report_clock_tree {report limit {label ""}} {
    set channel [open $report w]
    if {$label ne ""} {
        puts $channel $label
    }
    foreach clock [all_clocks] {
        set latencies [register_latencies $clock]
        set count [llength $latencies]
        if {$count == 0} {
            puts $channel "clock [get_name $clock]: no register with a timed clock pin"
            continue
        }
        set total 0.0
        foreach entry $latencies {
            set total [expr {$total + [lindex $entry 0]}]
        }
        lassign [lindex $latencies 0] earliest first
        lassign [lindex $latencies end] latest last
        puts $channel [format "clock %s: %d registers" [get_name $clock] $count]
        puts $channel [format "  insertion delay  min %.3f  mean %.3f  max %.3f ns" $earliest [expr {$total / $count}] $latest]
        puts $channel [format "  skew             %.3f ns (%s to %s)" [expr {$latest - $earliest}] $first $last]
    }

    set over {}
    set worst {tree 0.0 register 0.0}
    set worst_pin {tree "" register ""}
    set pins [clock_tree_pins]
    foreach pin $pins {
        set slew [pin_slew $pin]
        set kinds tree
        if {[get_property $pin is_clock]} {
            lappend kinds register
        }
        foreach kind $kinds {
            if {$slew > [dict get $worst $kind]} {
                dict set worst $kind $slew
                dict set worst_pin $kind [get_full_name $pin]
            }
        }
        if {$limit ne "" && $slew > $limit} {
            lappend over [list $slew [get_full_name $pin]]
        }
    }
    puts $channel [format "clock-tree pins: %d, limit %s ns" [llength $pins] $limit]
    puts $channel [format "  worst slew        %.3f ns at %s" [dict get $worst tree] [dict get $worst_pin tree]]
    puts $channel [format "  at cell clock pins %.3f ns at %s" [dict get $worst register] [dict get $worst_pin register]]
    foreach entry [lsort -real -decreasing -index 0 $over] {
        puts $channel [format "  over the limit: %.3f ns at %s" {*}$entry]
    }
    puts $channel [format "clock-tree pins over the limit: %d" [llength $over]]
    close $channel
    puts [exec cat $report]
    return $over
}
