read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply straps would hide the cells.
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
