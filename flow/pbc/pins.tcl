source flow/common/setup.tcl
source flow/common/pins.tcl
source flow/pbc/blocks.tcl
read_libraries slow
read_db $level_dir/floorplan.odb

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set slices [dict get [top_blocks] slice]

# Centre of the slice pin that a port's net reaches, in microns
proc slice_pin_x {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "pbc_slice"} {
            lassign [$iterm getAvgXY] found x y
            return [expr {$x / $::units}]
        }
    }
    error "port $port reaches no slice"
}

# BOTTOM EDGE
# Group s lies under slice s: pixel columns 4s to 4s+3 in readout order, then lanes 8s to
# 8s+7, each lane with its count, valid and saturation bits. The group's pitch follows from
# its count over the span of the slice pins that it feeds, so every pin lies right below
# its slice pin and the wires climb straight up through the pin band.
set pixels [port_bits pix_data]
set lanes [lane_bits mp_count 12 {mp_lane_valid mp_sat}]
set group_pixels [expr {[llength $pixels] / 4}]
set group_lanes [expr {[llength $lanes] / 4}]
foreach index {0 1 2 3} {
    set ports [concat [lrange $pixels [expr {$index * $group_pixels}] [expr {($index + 1) * $group_pixels - 1}]] \
                      [lrange $lanes [expr {$index * $group_lanes}] [expr {($index + 1) * $group_lanes - 1}]]]
    set first [slice_pin_x [lindex $ports 0]]
    set last [slice_pin_x [lindex $ports end]]
    set pitch [expr {($last - $first) / ([llength $ports] - 1)}]
    place_pin_row bottom $ports met2 [expr {$first - $pitch / 2}] [expr {$last + $pitch / 2}] {0.28 2.0}
    set group_left($index) $first
    set group_right($index) $last
    set group_pitch($index) $pitch
}

# Clock, reset and handshake sit between groups 1 and 2, over the channel between those
# slices.
set middle [ports_in_order {clk rst_n pix_valid pix_ready pix_sof pix_cmd mp_valid mp_status mp_tag}]
place_pin_row bottom $middle met2 [expr {$group_right(1) + $group_pitch(1)}] [expr {$group_left(2) - $group_pitch(2)}] {0.28 2.0}

set worst 0.0
foreach port [concat $pixels $lanes] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set worst [expr {max($worst, abs($x - [slice_pin_x $port]))}]
}
puts [format "bottom pins: at most %.2f um beside the slice pin that each feeds" $worst]

# TOP EDGE
# Each slice's scan ports lie above that slice. The scan enable, test mode and BIST ports, and the
# top's own chains, lie over the spine in the middle, where the shared control and the MBIST
# engine stand, so that bist_start reaches its port register and the done and fail flags
# leave it within their budgets.
foreach index {0 1 2 3} {
    set box [[dict get $slices $index] getBBox]
    set first [expr {4 * $index}]
    set ports [concat [lmap bit {0 1 2 3} {format "scan_in\[%d\]" [expr {$first + $bit}]}] \
                      [lmap bit {0 1 2 3} {format "scan_out\[%d\]" [expr {$first + $bit}]}]]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    place_pin_row top $ports met2 [expr {$middle - 40}] [expr {$middle + 40}] {0.28 2.0}
}
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}]
set control [ports_in_order {scan_en test_mode bist_start bist_done bist_fail}]
foreach bit {16 17 18 19 20 21 22 23} {
    lappend control "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_pin_row top $control met2 [expr {$middle - 100}] [expr {$middle + 100}] {0.28 2.0}

check_pins_placed
save_stage pins
