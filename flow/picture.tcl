# Layout picture for the README, from a DEF
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells and signal wires, without the supply grid
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    $::env(PICTURE_PNG)
