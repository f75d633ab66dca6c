read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply straps and fill cells would hide the logic. IMAGE_RESOLUTION is in microns a pixel.
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
