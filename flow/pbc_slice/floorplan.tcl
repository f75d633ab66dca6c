source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl

# NETLIST
read_kit_lefs
read_libraries slow
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# OUTLINE
# The four slices sit side by side under the macro rows, which are 3,692 um wide. With channels of
# 25 um the slices get 4 x 880 + 3 x 25 = 3,595 um, so each die is 880 um wide. The height holds the
# cells at 60% of the core once every flop is a scan flop. Taps and repair buffers come on top.
set die_width 880.0
set margin_x 5.52
set margin_y 5.44
set row_height 2.72
set utilization 0.60
set cell_area [scan_cell_area]
set core_width [expr {$die_width - 2 * $margin_x}]
set rows [expr {int(ceil($cell_area / $utilization / $core_width / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
puts [format "outline: %.1f um2 of cells, %d rows, die %.2f x %.2f um" $cell_area $rows $die_width $die_height]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(PLATFORM)/make_tracks.tcl

# PINS
source flow/pbc_slice/pins.tcl

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# POWER GRID
source flow/pbc_slice/pdn.tcl

# SCAN SWAP
swap_scan_flops scan_en

puts [format "utilization after taps and scan swap: %.1f %%" [core_utilization]]
save_stage floorplan
