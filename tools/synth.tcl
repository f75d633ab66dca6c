set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner comes first because it sets the units. Macro views follow it, those of
# hardened blocks too, which stay black boxes with real timing at their pins.
read_liberty $::env(LIB_SLOW)
foreach view $::env(SYNTH_MACRO_LIBS) {
    read_liberty $view
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
# Scan flops come in with the layout's scan swap.
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*]

# REGISTERS
# Every register of the source keeps its name and value, so that scan, equivalence and the
# register checks of sign-off see the same flops. Clock gates are instantiated and stay.
set_register_policy keep
set_keep_registers
# Copies of a kept module share no logic, so each copy can be placed beside its own slice.
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}
set_design_rules -same_polarity
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI} -per_port

# DESIGN
set options [list -top $top -unit_per_file]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff -read_dir [pwd] $::env(SYNTH_SDC)

# BUILD
synthesize
report_results
report_cell_usage
write_netlist $netlist
write_cell_counts -netlist $netlist -top $top $::env(SYNTH_COUNTS)
