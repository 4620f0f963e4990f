set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# LAYOUT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}

# LIBRARIES
# One corner a session. With several loaded, the typical and fast corners'
# clock latencies came out 3 and 6 ps below their own sessions' at the engine.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The committed SDC on the built clock tree, as the sign-off reads it.
set ::clock_tree_built 1
source $::env(SDC_FILE)

# SINKS
# The rising-edge registers of each clock, without macros and clock gates,
# with their early and late clock arrivals. The helper's mean follows, for the
# generator to check that both count the same sinks, and the register that
# the helper names for this corner alone.
set sinks [open $::env(HANDOFF_SINKS) w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        set instance [$pin instance]
        if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        puts $sinks [join [list sink $name [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
    }
    puts $sinks [join [list mean $name [mean_clock_arrival $name]] \t]
    set words [at_mean_arrival $name]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
        error "handoff_sdc: at_mean_arrival names no register for $name"
    }
    puts $sinks [join [list pick $name [get_full_name [lindex $words $index+1]]] \t]
}
puts $sinks end
close $sinks

# PLAIN SDC
# write_sdc gives every constraint as the timer holds it, each port delay
# with its clock and this corner's reference pin, which the generator checks
# against the helper's register before it writes the corner's file.
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_BODY)
puts "handoff_sdc: $level $mode $corner"
