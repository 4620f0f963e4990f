foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and pins, and with WIRES set the signal and clock wires; the
# supply straps would hide the rest.
set wires [expr {[info exists ::env(WIRES)] && $::env(WIRES)}]
save_image -resolution 0.2 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires] \
    $::env(IMAGE)
