read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_def $::env(IMAGE_DEF)

# Fill cells and the supply grid hide the logic at this scale.
save_image -resolution 1.5 \
    -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
