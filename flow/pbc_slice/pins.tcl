set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set width [expr {[[$block getDieArea] dx] / $units}]
set corner_gap 10.0

# BOTTOM EDGE
# Pixel columns in the readout's order, then lanes 8s to 8s+7 in the histogram bank's order, right
# above the top's pins of the same group
set bottom [port_bits pix_data]
lappend bottom {*}[lane_bits mp_count 12 {mp_lane_valid mp_sat}]
place_pin_row bottom $bottom met2 $corner_gap [expr {$width - $corner_gap}]

# TOP EDGE
# Tile control and settings from the top's registers, the command word and the statistics to the top,
# clock, reset and test, the normalization results to the packer, then the lanes from the packer
set top [ports_in_order {tile_load tile_valid tile_sof tile_mode tile_gain_set tile_offset_set tile_phase tile_mask}]
lappend top {*}[ports_in_order {cfg_write cfg_address cfg_data}]
lappend top {*}[ports_in_order {cmd_word tap_data raw_sum raw_count raw_sat}]
lappend top {*}[ports_in_order {clk rst_n scan_en test_mode scan_in scan_out}]
lappend top {*}[lane_bits norm_value 12 {norm_valid norm_sat}]
lappend top {*}[lane_bits lane_count 12 {lane_valid lane_sat}]
place_pin_row top $top met2 $corner_gap [expr {$width - $corner_gap}]

check_pins_placed
