# BALANCE ON EXTRACTED WIRES
# The tree was balanced on placement estimates, which extraction slows by about 0.2 ns at ss on
# the top's leaf nets but not on the short nets into the slices, so the slices' registers came
# 0.15 to 0.34 ns before the top's. The tool set's hook balances the routed tree again on
# extracted wires.
source $::env(ROUTED_CLOCK_BALANCE)
extract_corners route_repair
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SLICE CLOCK PINS
# The balance evens out the top's tree, but it can leave a slice's registers well before the
# top's (slice 2 by 0.3 ns at ss in a trial). A slice's registers come at its clock pin's arrival
# plus its slow view's late insertion delay at the pin's slew. A slice before the mean of the
# top's registers gets a clock buffer at its pin, of the size whose delay comes nearest the gap,
# where that leaves a smaller gap than none. The new net is timed without wire until it is
# routed, which the buffer beside the pin makes a small error.
proc top_register_mean {} {
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks [$inst getName]
        }
    }
    set total 0.0
    set count 0
    foreach entry [register_latencies clk] {
        if {[join [lrange [split [lindex $entry 1] /] 0 end-1] /] in $blocks} continue
        set total [expr {$total + [lindex $entry 0]}]
        incr count
    }
    return [expr {$total / $count}]
}
set slow_view [lsearch -inline $::env(MACRO_LIBS_SLOW) *pbc_slice_ss_*.lib]
proc slice_register_arrival {pin} {
    set slew [get_property $pin slew_max_rise]
    set late [lindex [view_insertion_delays $::slow_view [get_property $pin lib_pin_name] $slew] 1]
    return [expr {[get_property $pin arrival_max_rise] + $late}]
}
set target [top_register_mean]
set clock_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set block_units [[ord::get_db_block] getDbUnitsPerMicron]
begin_routed_edit
set delay_buffers {}
foreach index [lsort -integer [dict keys [dict get [top_blocks] slice]]] {
    set inst [dict get [top_blocks] slice $index]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![sta::is_clock $pin]} continue
        set gap [expr {$target - [slice_register_arrival $pin]}]
        if {$gap <= 0.0} {
            puts [format "slice clock pin %s: %.3f ns before the top's mean, left as it is" [get_full_name $pin] $gap]
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell [lindex $clock_cells 0] -load_pins $pin \
            -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delayed \
            -location [list [expr {$x / double($block_units)}] [expr {$y / double($block_units)}]]]
        set best ""
        foreach cell $clock_cells {
            replace_cell $buffer $cell
            set left [expr {$target - [slice_register_arrival $pin]}]
            if {$best eq "" || abs($left) < abs([lindex $best 1])} {
                set best [list $cell $left]
            }
        }
        if {abs([lindex $best 1]) >= $gap} {
            # remove_buffers strips every buffer when its argument matches nothing.
            if {![string match "[$inst getName]_clock_delay*" [get_full_name $buffer]]} {
                error "slice clock pin [get_full_name $pin]: buffer [get_full_name $buffer] not as inserted"
            }
            remove_buffers $buffer
            puts [format "slice clock pin %s: %.3f ns before the top's mean, no buffer leaves less" [get_full_name $pin] $gap]
            continue
        }
        replace_cell $buffer [lindex $best 0]
        lappend delay_buffers $buffer
        puts [format "slice clock pin %s: %.3f ns before the top's mean, %s added, %.3f ns left" \
            [get_full_name $pin] $gap {*}$best]
    }
}
if {[llength $delay_buffers]} {
    set_dont_touch $delay_buffers
}
end_routed_edit $level_dir/reports/route_repair_drc.rpt met5
