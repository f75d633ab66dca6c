source flow/common/setup.tcl
source flow/common/clock_report.tcl
source flow/common/view_delays.tcl

# One mode and one corner a session, the top and its slices linked as netlists
set mode $::env(MODE)
set corner $::env(CORNER)
set kind [dict get {ss_100C_1v60 slow ff_n40C_1v95 fast} $corner]
set run ${mode}_$corner
set report $level_dir/reports/$run.rpt
set channel [open $report w]
puts $channel "Flat timing of $level, $mode mode, $corner"
close $channel

proc note {text} {
    set channel [open $::report a]
    puts $channel $text
    close $channel
}

proc pin_names {pins} {
    lmap pin $pins { get_full_name $pin }
}

# NETLISTS
read_kit_lefs
read_libraries $kind
read_verilog $::env(SLICE_DIR)/final.v
read_verilog $::env(TOP_DIR)/final.v
link_design -hier $level
set slices {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    lappend slices [get_full_name $cell]
}
if {![llength $slices]} {
    error "no partition instance was linked"
}

# PARASITICS
# The top's extraction ends at each slice's pins, and the slice's own extraction carries the
# nets on inside it. FLAT_TOP_SPEF and FLAT_SLICE_SPEF name the files, with CORNER and KIND in
# place of the corner's name and kind.
proc read_level_spef {file args} {
    read_spef {*}$args $file
}
set top_spef [string map [list CORNER $corner KIND $kind] $::env(FLAT_TOP_SPEF)]
set slice_spef [string map [list CORNER $corner KIND $kind] $::env(FLAT_SLICE_SPEF)]
read_level_spef $top_spef
foreach slice $slices {
    read_level_spef $slice_spef -path $slice
}

# Every driver needs parasitics, except an output whose net reaches no other pin and so has no wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unwired 0
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend missing $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
        incr unwired
    } else {
        lappend missing $name
    }
}
set partial 0
regexp {Found (\d+) partially} $annotation -> partial
note "\nPARASITICS"
note "spef: $top_spef, and $slice_spef in [join $slices {, }]"
note "drivers without parasitics: [expr {$unwired + [llength $missing]}], of which $unwired drive no wire"
note "drivers with a wire and no parasitics: [llength $missing]"
note "drivers with parasitics in part: $partial"
foreach name $missing {
    note "  no parasitics: $name"
}
if {[llength $missing] || $partial} {
    error "[llength $missing] drivers of wired nets have no parasitics and $partial have them in part, see $report"
}

# CONSTRAINTS
# A period in FLAT_CLOCK_PERIOD replaces 9.042 ns in func and mbist, to show that the check fails.
if {[info exists ::env(FLAT_CLOCK_PERIOD)]} {
    set clk_period $::env(FLAT_CLOCK_PERIOD)
}
set ::clock_tree_built 1
set mode_sdc constraints/${level}_$mode.sdc
read_sdc $mode_sdc

# SLICE RESET
# The bound and hold exception that the top's constraints put on u_slice*/rst_n move to the clears
# of each slice's reset synchronizer, since on the flat netlist those pins are hierarchical and the
# timer drops both lines. In shift the pin also reaches the slice's registers, under the bound that
# the rst_n port has.
set slice_reset_clears [get_pins u_slice*/u_reset_sync.*/RESET_B]
if {[llength $slice_reset_clears] != 2 * [llength $slices]} {
    error "found [llength $slice_reset_clears] slice synchronizer clears for [llength $slices] slices"
}
set_max_delay -ignore_clock_latency 9.0 -to $slice_reset_clears
set_false_path -hold -to $slice_reset_clears

set reference [lindex [at_mean_arrival clk] end]
note "\nCONSTRAINTS"
note "sdc: $mode_sdc, clock period [get_property [get_clocks clk] period] ns"
note "slice reset bound moved to: [join [pin_names $slice_reset_clears] {, }]"
note [format "port budgets count from %s (late arrival %.3f ns), mean register arrival %.3f ns midway between early and late" \
    [get_full_name $reference] [get_property $reference arrival_max_rise] [mean_clock_arrival clk]]
with_output_to_variable unconstrained_text { check_setup -unconstrained_endpoints -verbose }
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained_text -> unconstrained
note "unconstrained endpoints: $unconstrained"
check_setup -verbose >> $report

# SLACK
proc worst_of {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

set figures [dict create mode $mode corner $corner period [get_property [get_clocks clk] period] \
    unwired_drivers $unwired unconstrained $unconstrained]
note "\nSLACK"
foreach {check delay} {setup max hold min} {
    set path [worst_of [find_timing_paths -path_delay $delay]]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set violations [sta::endpoint_violation_count $delay]
    dict set figures $check [list $slack $start $end $violations]
    note [format "worst %s slack %.3f ns, %s to %s, %d violating endpoints" $check $slack $start $end $violations]
}
report_tns -digits 3 >> $report
report_checks -path_delay max -format end -group_path_count 10 -digits 3 >> $report
report_checks -path_delay min -format end -group_path_count 10 -digits 3 >> $report
report_checks -path_delay max -fields {slew cap input_pins} -digits 3 >> $report
report_checks -path_delay min -fields {slew cap input_pins} -digits 3 >> $report

# CLOCK ARRIVAL
# Late arrival of the rising edge, with the mode's derates, at the clock pins of the top's
# registers, of each slice's registers and of the SRAMs.
set groups [dict create top {}]
foreach slice $slices {
    dict set groups $slice {}
}
dict set groups sram {}
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*" *] -filter "name =~ clk*"]
set sram_names [pin_names $sram_pins]
foreach pin $sram_pins name $sram_names {
    dict lappend groups sram [list [get_property $pin arrival_max_rise] $name]
}
foreach entry [register_latencies clk] {
    set name [lindex $entry 1]
    if {$name in $sram_names} continue
    set group [lindex [split $name /] 0]
    if {$group ni $slices} {
        set group top
    }
    dict lappend groups $group $entry
}
note "\nCLOCK ARRIVAL"
note [format "%-10s %6s %8s %8s %8s %8s %8s   %s" group pins min mean max skew "to top" "earliest and latest pin"]
set arrivals {}
set top_times [lmap entry [dict get $groups top] { lindex $entry 0 }]
set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
dict for {group entries} $groups {
    if {![llength $entries]} {
        error "no clock pin with an arrival in group $group"
    }
    set entries [lsort -real -index 0 $entries]
    set times [lmap entry $entries { lindex $entry 0 }]
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend arrivals {*}$times
    dict set figures arrival $group [list $earliest $mean $latest [llength $times]]
    note [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %+8.3f   %s, %s" $group [llength $times] $earliest $mean $latest \
        [expr {$latest - $earliest}] [expr {$mean - $top_mean}] [lindex $entries 0 1] [lindex $entries end 1]]
}
set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
dict set figures skew $skew
note [format "skew across the levels: %.3f ns" $skew]

# SLICE CLOCK PINS
# Each slice's registers are clocked by the top's tree up to the slice's clock pin and by the
# slice's own tree behind it. The view's late insertion at the pin's slew is what the top's tree
# builder and the top's timing take for the second part.
set view $::env(SLICE_DIR)/views/pbc_slice_$corner.lib
note "\nSLICE CLOCK PINS"
note "view: $view"
note [format "%-10s %8s %8s %8s %8s %8s %8s" slice arrival slew "own min" "own mean" "own max" "view"]
foreach slice $slices {
    set pin [get_pins $slice/clk]
    set arrival [get_property $pin arrival_max_rise]
    set slew 0.0
    foreach load [get_pins -of_objects [get_nets $slice/clk]] {
        if {[get_property $load direction] eq "input"} {
            set slew [expr {max($slew, [pin_slew $load])}]
        }
    }
    if {![string is double -strict $arrival] || $slew == 0.0} {
        error "no clock arrival or slew at $slice/clk"
    }
    set own [lmap entry [dict get $groups $slice] { expr {[lindex $entry 0] - $arrival} }]
    set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    set view_late [lindex [view_insertion_delays $view clk $slew] 1]
    dict set figures slice_clock $slice [list $arrival $slew [tcl::mathfunc::min {*}$own] $own_mean \
        [tcl::mathfunc::max {*}$own] $view_late]
    note [format "%-10s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $slice $arrival $slew [tcl::mathfunc::min {*}$own] \
        $own_mean [tcl::mathfunc::max {*}$own] $view_late]
}

# PATHS BETWEEN LEVELS
# The worst setup and hold path between each pair of groups, with the clock arrival at its launch
# and capture pins as the path takes them: late launch and early capture for setup, the other way
# round for hold. Ports launch and capture at the budgets' reference pin.
set register_cells [dict create top {} slice {} sram {}]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$name in $sram_names} {
        set kind sram
    } elseif {[lindex [split $name /] 0] in $slices} {
        set kind slice
    } else {
        set kind top
    }
    dict lappend register_cells $kind [get_cells -of_objects $pin]
}
dict set register_cells sram [lsort -unique [dict get $register_cells sram]]
# The reset pin's paths are bounds without clock latency, and SLICE RESET below reports them.
dict set register_cells port_in [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports rst_n]]
dict set register_cells port_out [all_outputs]

proc launch_arrival {start delay} {
    set property [dict get {max arrival_max_rise min arrival_min_rise} $delay]
    if {[$start is_top_level_port]} {
        return [get_property $::reference $property]
    }
    set times {}
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
        if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
            lappend times [get_property $pin $property]
        }
    }
    if {![llength $times]} {
        error "no clock pin at the launch of a path from [get_full_name $start]"
    }
    return [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
}

note "\nPATHS BETWEEN LEVELS"
note [format "%-15s %-5s %8s %8s %8s   %s" class check slack launch capture "start and end"]
foreach {from to} {top slice slice top port_in slice slice port_out top sram sram top} {
    foreach {check delay} {setup max hold min} {
        set path [worst_of [find_timing_paths -from [dict get $register_cells $from] -to [dict get $register_cells $to] \
            -path_delay $delay]]
        if {$path eq ""} {
            error "no $check path from $from to $to"
        }
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set launch [launch_arrival [get_property $path startpoint] $delay]
        set capture [get_property $::reference [dict get {max arrival_min_rise min arrival_max_rise} $delay]]
        if {![string match port* $to]} {
            set capture [expr {[$path target_clk_delay] * 1e9}]
        }
        dict set figures crossing ${from}_$to $check [list [get_property $path slack] $launch $capture $start $end]
        note [format "%-15s %-5s %8.3f %8.3f %8.3f   %s to %s" ${from}_$to $check [get_property $path slack] $launch $capture $start $end]
    }
}

# SLICE RESET
# The worst path through each slice's rst_n pin, the worst into the clears of its synchronizer and
# the worst past the synchronizer, which only the test bypass of shift mode opens.
note "\nSLICE RESET"
foreach slice $slices {
    set through [worst_of [find_timing_paths -through [get_pins $slice/rst_n] -path_delay max]]
    set clear_pins [get_pins $slice/u_reset_sync.*/RESET_B]
    set clears [worst_of [find_timing_paths -to $clear_pins -path_delay max]]
    if {$through eq "" || $clears eq ""} {
        error "no path through $slice/rst_n or into its synchronizer"
    }
    set bypass ""
    foreach path [find_timing_paths -through [get_pins $slice/rst_n] -path_delay max -group_path_count 10 -endpoint_path_count 1] {
        if {[get_property $path endpoint] in $clear_pins} continue
        if {$bypass eq "" || [get_property $path slack] < [get_property $bypass slack]} {
            set bypass $path
        }
    }
    set bypass_slack none
    if {$bypass ne ""} {
        set bypass_slack [format %.3f [get_property $bypass slack]]
    }
    set fields [list [get_property $through slack] [get_full_name [get_property $through startpoint]] \
        [get_full_name [get_property $through endpoint]] [get_property $clears slack] $bypass_slack]
    dict set figures slice_reset $slice $fields
    note [format "%-10s through rst_n %.3f ns, %s to %s, synchronizer clears %.3f ns, past the synchronizer %s" \
        $slice {*}$fields]
}

# CLOCK-TREE SLEW
# Every pin of the clock network: the clock's source, buffers, gates and clock pins. Hierarchical
# pins are left out, since the leaf pins on their nets carry the same slew. A limit in
# FLAT_SLEW_LIMIT replaces the constraints' limit, to show that the check fails.
set limit [clock_slew_limit $mode_sdc]
if {[info exists ::env(FLAT_SLEW_LIMIT)]} {
    set limit $::env(FLAT_SLEW_LIMIT)
}
if {$limit eq ""} {
    error "$mode_sdc sets no slew limit"
}
set tree_pins {}
foreach clock [all_clocks] {
    lappend tree_pins {*}[get_property $clock sources]
}
foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
    if {[sta::is_clock $pin]} {
        lappend tree_pins $pin
    }
}
set worst 0.0
set worst_pin ""
set over {}
foreach pin $tree_pins {
    set slew [pin_slew $pin]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        lappend over [list $slew [get_full_name $pin]]
    }
}
set over [lsort -real -decreasing -index 0 $over]
dict set figures slew [list $limit $worst $worst_pin [llength $over] [lrange $over 0 19]]
note "\nCLOCK-TREE SLEW"
note [format "%d pins, limit %s ns, worst %.3f ns at %s" [llength $tree_pins] $limit $worst $worst_pin]
note "pins over the limit: [llength $over]"
foreach entry $over {
    note [format "  over the limit: %.3f ns at %s" {*}$entry]
}

# FIGURES
# One Tcl dictionary for the summary, written last, so that a session that stops leaves none.
set channel [open $level_dir/reports/$run.figures.tmp w]
dict for {key value} $figures {
    puts $channel [list $key $value]
}
close $channel
file rename -force $level_dir/reports/$run.figures.tmp $level_dir/reports/$run.figures
puts [exec cat $report]
