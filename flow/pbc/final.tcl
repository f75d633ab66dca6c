source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/routed_edit.tcl
open_stage_corners route_repair

# FILL
# Filler cells close the rows and their wells. Decap cells are left out, since they added after
# routing can come too close to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# SETTLING ROUTE
# On any later call the router takes about a hundred nets of this layout as unsound and routes
# them anew, clock trunks on met4 and met5 among them, also with nothing changed. Routed once more
# here, the layout is a fixpoint of the router, so that a metal-only ECO moves only what it touches.
detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -bridge_antennas \
    -output_drc $level_dir/reports/final_drc.rpt -verbose 1
check_route $level_dir/reports/final_drc.rpt
check_antennas -report_file $level_dir/reports/final_antenna.rpt

# FINAL DATABASE, LAYOUT AND NETLIST
# The DEF and database are written before extraction. Tap and filler cells have no function and
# stay out of the netlist.
save_stage final
save_def final
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $level_dir/final.v.tmp
file rename -force $level_dir/final.v.tmp $level_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_corners final
report_stage final
