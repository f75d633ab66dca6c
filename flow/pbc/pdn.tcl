source flow/common/setup.tcl
source flow/pbc/blocks.tcl
read_libraries slow
read_db $level_dir/pins.odb

set block [ord::get_db_block]

# SUPPLY PINS
# Cells, SRAMs (vccd1, vssd1) and slices join VDD and VSS. The slices' own pin names are
# read from their abstract.
set slice_master [[dict get [top_blocks] slice 0] getMaster]
foreach mterm [$slice_master getMTerms] {
    switch [$mterm getSigType] {
        POWER { set slice_power [$mterm getName] }
        GROUND { set slice_ground [$mterm getName] }
    }
}
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VDD -pin_pattern "^${slice_power}\$" -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
add_global_connection -net VSS -pin_pattern "^${slice_ground}\$" -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CELL GRID
# Rails on met1, straps on met4 and met5. The met5 straps are the block's supply pins.
define_pdn_grid -name top -voltage_domains Core -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# PARTITIONS
# The slices own met1 to met4. The top's met5 straps cross them and join their met4 straps.
define_pdn_grid -name slices -macro -cells pbc_slice -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid slices -layers {met4 met5}

# SRAMS
# Each SRAM carries vccd1 and vssd1 as met4 bars at its sides. The met5 straps join them
# where they cross, in both orientations of the rows.
define_pdn_grid -name srams -macro -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
    -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
