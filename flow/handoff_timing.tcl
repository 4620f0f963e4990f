set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_DIR)

# LIBRARIES
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}

# NETLIST
read_verilog $folder/$level.v
link_design $level

# CONSTRAINTS
# The session reads the hand-off's SDC as another timer would, so the port
# budget helper must not be there to answer for it.
read_sdc $folder/$level.$mode.$::env(HANDOFF_CORNER).sdc
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
    error "handoff_timing: the port budget helper is loaded"
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS
# Read after the SDC, so that the loads it sets reach the reduced nets.
read_spef $folder/$level.spef

# PORT SLACKS
# The worst path from each input port to each endpoint that it reaches, and
# the worst path to each output port. A clock port starts no path of its own.
set slacks [open $::env(HANDOFF_SLACKS) w]
set count 0
foreach side {max min} {
    foreach port [all_inputs] {
        foreach end [find_timing_paths -path_delay $side -from $port -group_path_count 10000000] {
            if {[get_full_name [get_property $end startpoint]] ne [get_full_name $port]} {
                continue
            }
            puts $slacks [join [list from $side [get_full_name $port] \
                [get_full_name [get_property $end endpoint]] [get_property $end slack]] \t]
            incr count
        }
    }
    foreach port [all_outputs] {
        foreach end [find_timing_paths -path_delay $side -to $port -group_path_count 10000000] {
            puts $slacks [join [list to $side [get_full_name $port] \
                [get_full_name [get_property $end startpoint]] [get_property $end slack]] \t]
            incr count
        }
    }
}
close $slacks
puts "handoff_timing: $level $mode $::env(HANDOFF_CORNER), $count port paths"
