# Antenna check of a routed DEF by the open router, whose rules sign-off applies. The layout
# program's own check_antennas passed a long met4 run into an SRAM address pin that this one fails.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
