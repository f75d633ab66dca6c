source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/pbc/blocks.tcl
source flow/pbc/utilization.tcl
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

# FIRST PLACEMENT
# Only to find where the flops go, so that the chains follow them
set_routing_layers -signal met1-met5 -clock met3-met5
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set density 0.65
global_placement -density $density

# SCAN CHAINS
# The top's eight chains run from scan_in[23:16] to scan_out[23:16]. None may end on the
# reset synchronizer's first stage.
stitch_scan_chains 8 scan_in scan_out {} 20.0 16 {{u_reset_sync.stages\\\[0\\\]*}}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $density

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_top_utilization place
report_stage place
save_stage place
save_def place
