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

# ANTENNAS AFTER THE SETTLING ROUTE
# The settling route can leave a trunk net whose via4 sits over the small input of a balance cell
# alone, which sign-off's antenna check fails by a hundredth of the ratio. A diode goes beside each
# gate pin that the open router's check marks, and the layout is filled and settled again.
set marked [open_antenna_pins final]
if {[llength $marked]} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set count 0
    begin_routed_edit
    foreach entry $marked {
        lassign $entry name instance
        set net [$block findNet $name]
        lassign [[$block findInst $instance] getLocation] x y
        set inst [odb::dbInst_create $block $diode final_antenna_diode_$count]
        incr count
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        # The tree's nets are dont_touch, which also bars a new pin, so the mark is lifted for the diode.
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        odb::dbITerm_connect [$inst findITerm DIODE] $net
        $net setDoNotTouch $held
        puts "final antenna diode on $name beside $instance"
    }
    global_connect
    end_routed_edit $level_dir/reports/final_drc.rpt met5
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -bridge_antennas \
        -output_drc $level_dir/reports/final_drc.rpt -verbose 1
    check_route $level_dir/reports/final_drc.rpt
    set left [open_antenna_pins final]
    if {[llength $left]} {
        error "antenna violations left after the final diodes: $left"
    }
}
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
