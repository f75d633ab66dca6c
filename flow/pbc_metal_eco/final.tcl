source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/routed_edit.tcl

# MERGED LAYOUT
# The ECO's nets with their new wires, every other net with the base's
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $::env(LIB_[string toupper $corner])
    foreach view $::env(MACRO_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $view
    }
}
read_kit_lefs
read_def $level_dir/eco_merged.def
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# RULE CHECKS
# The base's wires and the ECO's were each clean against their own neighbours, so the merged
# layout is checked again as a whole. Where an ECO net breaks a rule against a base wire, both
# nets are routed again here, the base's net then counting as the ECO's, and the layout goes
# back to the merge, so that the router's moves of other nets are taken back again. Routed alone,
# the ECO's net kept taking the place that the router had made by moving the base's net.
set report $level_dir/reports/final_drc.rpt
detailed_route -check_only -output_drc $report
set own {}
foreach line [split [read [set channel [open $level_dir/reports/eco_nets_routed.txt]]] \n] {
    if {$line ne ""} {
        dict set own $line 1
    }
}
close $channel
set again {}
if {[file size $report] > 0} {
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set names [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
            if {[llength [lmap name $names {expr {[dict exists $own $name] ? $name : [continue]}}]]} {
                foreach name $names {
                    dict set again $name 1
                }
            }
        }
    }
    close $channel
}
file delete $level_dir/eco_again
if {[dict size $again]} {
    puts "ECO merge: [dict size $again] nets of rule breaks between ECO nets and the base's wires: [dict keys $again]"
    set channel [open $level_dir/reports/eco_nets_routed.txt w]
    puts $channel [join [lsort [dict keys [dict merge $own $again]]] \n]
    close $channel
    set own [dict merge $own $again]
    global_route -start_incremental
    foreach name [dict keys $again] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set_routing_layers -signal met1-met3
    set_net_routing -layers met1-met3 [get_nets [lmap name [dict keys $own] {string map {\\ {}} $name}]]
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -bridge_antennas \
        -output_drc $level_dir/reports/eco_drc.rpt -verbose 1
    save_def eco
    close [open $level_dir/eco_again w]
    exit
}
check_route $report
check_antennas -report_file $level_dir/reports/final_antenna.rpt

# FINAL DATABASE, LAYOUT AND NETLIST
save_stage final
save_def final
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $level_dir/final.v.tmp
file rename -force $level_dir/final.v.tmp $level_dir/final.v
extract_corners final
report_stage final
