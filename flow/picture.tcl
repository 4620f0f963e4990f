foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and pins; the supply straps would hide the cells.
save_image -resolution 0.2 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(IMAGE)
