# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance, and the extractor then makes every via
# a short. Each cut gets the ohms that sign-off's extraction gives it.
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {name ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

# EXTRACTION
# EXTRACT_RUNS holds pairs of rules file and SPEF file, so that the layout is read once for both corners.
define_process_corner -ext_model_index 0 X
foreach {rules spef} $::env(EXTRACT_RUNS) {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}
