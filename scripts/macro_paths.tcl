set level_dir $::env(LEVEL_DIR)
set stage $::env(STAGE)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_def $level_dir/$stage.def
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SRAM PATHS
# For each macro: the worst setup slack into its address pins, out of its read data, and the
# distance from each read-data pin to the flop that captures it.
puts [format "%-44s %9s %9s %9s %9s" macro addr0 addr1 dout dout_um]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match "sky130_sram_*" [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set row {}
    foreach pins [list "$name/addr0*" "$name/addr1*"] {
        set paths [find_timing_paths -to [get_pins $pins] -path_delay max -group_path_count 1]
        lappend row [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    set paths [find_timing_paths -from [get_pins "$name/dout*"] -path_delay max -group_path_count 1]
    lappend row [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}]

    # distance from each dout pin to the register it loads, through at most one buffer
    set longest 0.0
    foreach iterm [$inst getITerms] {
        if {![string match "dout*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] ok px py
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} continue
            lassign [[$load getInst] getLocation] lx ly
            set distance [expr {(abs($lx - $px) + abs($ly - $py)) / double($units)}]
            set longest [expr {max($longest, $distance)}]
        }
    }
    lappend row [format %.1f $longest]
    puts [format "%-44s %9s %9s %9s %9s" $name {*}$row]
}
