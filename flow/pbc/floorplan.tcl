source flow/common/setup.tcl
source flow/pbc/blocks.tcl
source flow/pbc/utilization.tcl

# DESIGN
read_libraries slow
read_kit_lefs
read_verilog $::env(NETLIST)
link_design pbc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY KIND
set blocks [top_blocks]
set slices [dict get $blocks slice]
set ambient [dict get $blocks ambient]
set maps [dict get $blocks map]

proc width {inst} {
    return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}
proc height {inst} {
    return [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
}

# Mean height of a pin group in its master, as a share of the master's height
proc pin_height {master pattern} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[string match $pattern [$mterm getName]]} {
            set box [$mterm getBBox]
            set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    return [expr {$sum / $count / [$master getHeight]}]
}

# ORIENTATION
# Row 1 turns its read edge (dout1) down to the slices, row 2 up to the top strip. Port 1's
# address pins mostly sit on the main edge with port 0's, so the address registers of both
# ports belong in channel B.
foreach inst [list [dict get $ambient 0] [dict get $maps 0]] {
    set master [$inst getMaster]
    set address_pins 0
    set low_address_pins 0
    foreach mterm [$master getMTerms] {
        if {[string match addr1* [$mterm getName]]} {
            incr address_pins
            if {[[$mterm getBBox] yMax] < [$master getHeight] / 2} {
                incr low_address_pins
            }
        }
    }
    if {[pin_height $master dout1*] > 0.5} {
        set row1_orient($master) MX
        set row2_orient($master) R0
        set read_side top
    } else {
        set row1_orient($master) R0
        set row2_orient($master) MX
        set read_side bottom
    }
    puts [format "%s: dout1 on the %s edge, %d of %d addr1 pins in the lower half, row 1 %s, row 2 %s" \
        [$master getName] $read_side $low_address_pins $address_pins $row1_orient($master) $row2_orient($master)]
}
set slice_orient [expr {[pin_height [[dict get $slices 0] getMaster] pix_data*] < 0.5 ? "R0" : "MX"}]

# MACRO ORDER
# Rows from left to right. Each slice s has A(2s) and A(2s+1) in the same column and M(s)
# in the next column towards the middle.
set row1 [list [dict get $ambient 0] [dict get $maps 0] [dict get $ambient 2] \
              [dict get $ambient 4] [dict get $maps 2] [dict get $ambient 6]]
set row2 [list [dict get $ambient 1] [dict get $maps 1] [dict get $ambient 3] \
              [dict get $ambient 5] [dict get $maps 3] [dict get $ambient 7]]

set site_width 0.46
set row_height 2.72
set margin_x 4.6
set margin_y 5.44
set sram_halo_y 5.44
set channel 25.0                        ;# between slices
set slice_halo_x 4.6
set slice_halo_y 5.44
# A stack of rows under 14 um between a block's halo and the core edge is dropped, so the
# pin band keeps six rows of port buffers below the slices' halos.
set pin_band [expr {8 * $row_height}]

# OUTLINE SETTINGS
# A trial outline sets TOP_GAPS (five gaps, left to right), TOP_CHANNEL_A, TOP_CHANNEL_B or
# TOP_STRIP in um in the environment; the values below are the column floorplan's.
proc outline_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# GAPS AND SPINE
# Gaps between neighbouring macros of a row, left to right. Vertical wires cross a row only
# in its gaps, on met2 and met4, about 3 tracks per um. The gaps between M0 and A2 and
# between M2 and A6 carry the traffic between two columns besides the side pins of both
# macros and take 60 and 50 um, the others 50 and 40. The middle gap is the spine: the
# shared control, which every column talks to, stands there between the two rows, so that its
# own wires and its buses to both halves of the die leave the channels alone.
set gaps [outline_setting TOP_GAPS {50.0 60.0 340.0 40.0 50.0}]
set spine_index 2

# CHANNEL HEIGHTS
# Channel A carries the buses between the slices and the spine (the units' results to every
# lane group, the join, the settings and replies) and the read edges of row 1. Channel B holds
# the main edges of all twelve macros with their columns' logic, and the spine's buses to the
# memory columns. With the tracks left after the rails and pins, global routes of the placed
# columns fitted at 190 and 235 um. The top strip holds the test pins' buffers and row 2's
# read registers.
set channel_a [outline_setting TOP_CHANNEL_A 190.0]
set channel_b [outline_setting TOP_CHANNEL_B 235.0]
set top_strip [outline_setting TOP_STRIP 20.0]

set row_width [tcl::mathop::+ {*}$gaps]
foreach inst $row1 {
    set row_width [expr {$row_width + [width $inst]}]
}
set core_width [expr {ceil($row_width / $site_width) * $site_width}]

set slice_width [width [dict get $slices 0]]
set slice_height [height [dict get $slices 0]]
set slices_width [expr {4 * $slice_width + 3 * $channel}]

# SRAM top edges 0.8 um above a multiple of 6.9 um route well.
proc sram_top {bottom height} {
    set top [expr {ceil(($bottom + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    return [expr {round(($top - $height) * 200) / 200.0}]
}

proc set_halo {inst left bottom right top} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        odb::dbBox_destroy $halo
    }
    odb::dbBox_create $inst {*}[lmap value [list $left $bottom $right $top] {expr {round($value * $::dbu)}}]
}

# OUTLINE
set core_x0 $margin_x
set core_y0 $margin_y
set slice_y [expr {$core_y0 + $pin_band}]
set row1_y [expr {$slice_y + $slice_height + $channel_a}]
set row1_top 0.0
foreach inst $row1 {
    set y($inst) [sram_top $row1_y [height $inst]]
    set row1_top [expr {max($row1_top, $y($inst) + [height $inst])}]
}
set row2_y [expr {$row1_top + $channel_b}]
set row2_top 0.0
foreach inst $row2 {
    set y($inst) [sram_top $row2_y [height $inst]]
    set row2_top [expr {max($row2_top, $y($inst) + [height $inst])}]
}
set core_height [expr {ceil(($row2_top + $top_strip - $core_y0) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]] \
    -site unithd

# PARTITIONS
# Centred under the macro rows, so that slices 1 and 2 meet under the spine.
set x [expr {$core_x0 + round(($core_width - $slices_width) / 2 / $site_width) * $site_width}]
foreach index {0 1 2 3} {
    set inst [dict get $slices $index]
    place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation $slice_orient -exact
    set_halo $inst $slice_halo_x $slice_halo_y $slice_halo_x $slice_halo_y
    set x [expr {$x + [width $inst] + $channel}]
}

# MACRO ROWS
# The outer macros sit flush with the core's edges, since rows under 14 um beside a macro
# get no taps. Halos fill the gaps, which keeps them free of cells, but the spine's side
# keeps only a narrow halo, since the spine holds cells.
set spine_halo $slice_halo_x
foreach row [list $row1 $row2] orient_of {row1_orient row2_orient} {
    set x $core_x0
    foreach inst $row index {0 1 2 3 4 5} {
        set orient [set ${orient_of}([$inst getMaster])]
        place_macro -macro_name [$inst getName] -location [list [expr {round($x * 200) / 200.0}] $y($inst)] \
            -orientation $orient -exact
        set left [lindex $gaps [expr {max($index - 1, 0)}]]
        set right [lindex $gaps [expr {min($index, 4)}]]
        set left [expr {$index == $spine_index + 1 ? $spine_halo : $left / 2}]
        set right [expr {$index == $spine_index ? $spine_halo : $right / 2}]
        set_halo $inst $left $sram_halo_y $right $sram_halo_y
        if {$index < 5} {
            set x [expr {$x + [width $inst] + [lindex $gaps $index]}]
        }
    }
}

# ROWS AND TAPS
# The gaps between neighbouring SRAMs of a row are halos, which take no cells, so they get no
# rows either. Rows there carried only taps, and the vias from their rails to the met4 straps
# took met2 and met3 tracks from the wires that cross the row.
cut_rows
foreach row_macros [list $row1 $row2] {
    foreach left [lrange $row_macros 0 end-1] right [lrange $row_macros 1 end] index {0 1 2 3 4} {
        if {$index == $spine_index} continue
        set x0 [[$left getBBox] xMax]
        set x1 [[$right getBBox] xMin]
        set y0 [expr {max([[$left getBBox] yMin], [[$right getBBox] yMin])}]
        set y1 [expr {min([[$left getBBox] yMax], [[$right getBBox] yMax])}]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                odb::dbRow_destroy $row
            }
        }
    }
}
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# CHANNELS BETWEEN SLICES
# Kept for the wires that climb from the pin band and for repair buffers.
set slice_row [lmap index {0 1 2 3} {dict get $slices $index}]
foreach left [lrange $slice_row 0 end-1] right [lrange $slice_row 1 end] {
    set blockage [odb::dbBlockage_create $block [[$left getBBox] xMax] [[$left getBBox] yMin] \
        [[$right getBBox] xMin] [[$right getBBox] yMax]]
    $blockage setSoft
}

foreach inst [concat [dict values $slices] $row1 $row2] {
    $inst setPlacementStatus FIRM
}

set row1_bottom [tcl::mathfunc::min {*}[lmap inst $row1 {expr {[[$inst getBBox] yMin] / double($dbu)}}]]
set row2_bottom [tcl::mathfunc::min {*}[lmap inst $row2 {expr {[[$inst getBBox] yMin] / double($dbu)}}]]
puts [format "die %.2f x %.2f um = %.3f mm2, aspect %.2f:1" $die_width $die_height \
    [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
puts [format "bands: pin %.1f, slices %.1f, channel A %.1f, row 1 %.1f, channel B %.1f, row 2 %.1f, top strip %.1f um" \
    $pin_band $slice_height [expr {$row1_bottom - $slice_y - $slice_height}] [expr {$row1_top - $row1_bottom}] \
    [expr {$row2_bottom - $row1_top}] [expr {$row2_top - $row2_bottom}] [expr {$core_y0 + $core_height - $row2_top}]]
puts "gaps: [join $gaps {, }] um, the spine after the third macro"

# MACROS OF EACH SLICE
# Horizontal distance from each slice to its map macro and its two ambient macros
foreach index {0 1 2 3} {
    set slice_box [[dict get $slices $index] getBBox]
    set farthest 0.0
    foreach inst [list [dict get $ambient [expr {2 * $index}]] [dict get $ambient [expr {2 * $index + 1}]] [dict get $maps $index]] {
        set box [$inst getBBox]
        set apart [expr {max(0, max([$box xMin] - [$slice_box xMax], [$slice_box xMin] - [$box xMax])) / double($dbu)}]
        set farthest [expr {max($farthest, $apart)}]
    }
    puts [format "slice %d: its macros lie at most %.0f um beside it (half a slice is %.0f um)" \
        $index $farthest [expr {$slice_width / 2}]]
}
source $::env(PLATFORM)/make_tracks.tcl

report_top_utilization floorplan
save_stage floorplan
