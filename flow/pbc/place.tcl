source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/pbc/blocks.tcl
source flow/pbc/utilization.tcl
source flow/pbc/regions.tcl
open_stage pdn

# SCAN SWAP
swap_scan_flops scan_en
report_top_utilization "scan swap"

# PORT BUFFERS
# Every port but the clock gets a buffer, in the pin band or the top strip.
buffer_ports -inputs -outputs

# PIN BAND
# Only the bottom pins' buffers stand below the slices. Other logic there would reach
# channel A only through the narrow channels between the slices.
set block [ord::get_db_block]
set core [$block getCoreArea]
set slice_bottom [tcl::mathfunc::min {*}[lmap inst [dict values [dict get [top_blocks] slice]] {[$inst getBBox] yMin}]]
set band_top [tcl::mathfunc::max {*}[lmap row [$block getRows] {
    expr {[[$row getBBox] yMax] <= $slice_bottom ? [[$row getBBox] yMax] : 0}}]]
set region [odb::dbRegion_create $block pin_band]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $band_top
set group [odb::dbGroup_create $region pin_band]
foreach bterm [$block getBTerms] {
    set iterms [[$bterm getNet] getITerms]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    if {[$pin yMin] <= [$core yMin] && [llength $iterms] == 1 && ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
        $group addInst [[lindex $iterms 0] getInst]
    }
}
puts "pin band: [llength [$group getInsts]] port buffers"

# REGION GUIDES
# Left to itself, the placer spread each column's logic along the channels, and the wires
# between its parts then crossed the die. The guides hold each column above its slice and the
# shared control in the spine while the cells are spread.
create_column_regions $band_top

# FIRST PLACEMENT
# Only to find where the flops go, so that the chains follow them. The free area is large, so
# the cells are spread thinly. At a density of 0.45 the columns' clusters along the macros'
# main edges still overflowed channel B with their own wires.
set_routing_layers -signal met1-met5 -clock met3-met5
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set density 0.38
global_placement -density $density

# SCAN CHAINS
# The top's eight chains run from scan_in[23:16] to scan_out[23:16]. None may end on the
# reset synchronizer's first stage.
stitch_scan_chains 8 scan_in scan_out {} 20.0 16 {{u_reset_sync.stages\\\[0\\\]*}}
adopt_new_cells

# SPARE CELLS
# Fixed clusters wherever the first placement put the top's own registers, placed before the
# second placement so that each cluster stays whole, and none in the pin band
source flow/common/spares.tcl
place_spare_clusters 120 0 {} pin_band

# SECOND PLACEMENT
# Wire length alone: timing-driven placement buffered long paths with cells outside every
# guide and broke the columns apart. Timing is repaired once the guides are gone.
global_placement -skip_initial_place -density $density
remove_column_regions

# RESET INTO THE SLICES
# The slices' reset pins get a branch of their own from the synchronizer, so that their bounded
# path does not wind through the repeaters of the top's reset tree, which took 6.8 ns to slice 3.
set slice_resets [lmap inst [dict values [dict get [top_blocks] slice]] {get_pins [$inst getName]/rst_n}]
set reset_driver [lindex [get_pins -of_objects [get_nets -of_objects [lindex $slice_resets 0]] -filter "direction == output"] 0]
lassign [[sta::sta_to_db_pin $reset_driver] getAvgXY] found x y
set units [expr {double([$block getDbUnitsPerMicron])}]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $slice_resets -buffer_name slice_reset \
    -location [list [expr {$x / $units}] [expr {$y / $units}]]

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# SPARE COVERAGE
cover_spare_gaps 120
check_placement

estimate_parasitics -placement
report_top_utilization place
report_stage place
save_stage place
save_def place
