# Shift clock arrival at a pin in one shift scene: {early late}.
proc shift_arrival {pin scene} {
    set_mode shift
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set_mode func
    if {![regexp {\(scan_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "no shift clock arrival at [get_full_name $pin] in $scene"
    }
    list $early $late
}

# The ring_clk pin's arrival less the clk pin's, midway between early and
# late, in one shift scene.
proc ring_pin_offset {engine scene} {
    lassign [shift_arrival [get_pins $engine/ring_clk] $scene] ring_early ring_late
    lassign [shift_arrival [get_pins $engine/clk] $scene] clock_early clock_late
    expr {($ring_early + $ring_late - $clock_early - $clock_late) / 2.0}
}

# PIN SKEW
# Skew between an engine's clk and ring_clk pins as hold sees it: the late
# arrival at one pin less the early arrival at the other, in whichever order
# is larger. Each engine holds its crossing paths to the budget, so the stage
# fails where any engine exceeds it at either corner.
proc check_engine_pin_skew {stage} {
    set budget $::env(ENGINE_PIN_SKEW)
    set over {}
    foreach engine [lsort [lmap cell [get_cells -filter "ref_name == dmt_engine"] {get_full_name $cell}]] {
        set line "$stage: $engine clk to ring_clk pin skew"
        foreach scene {shift_slow shift_fast} {
            lassign [shift_arrival [get_pins $engine/clk] $scene] clock_early clock_late
            lassign [shift_arrival [get_pins $engine/ring_clk] $scene] ring_early ring_late
            set ring_first [expr {$clock_late - $ring_early}]
            set clock_first [expr {$ring_late - $clock_early}]
            set skew [expr {max($ring_first, $clock_first)}]
            append line [format " %s %.1f ps (%s first, offset %+.1f)" [string range $scene 6 end] $skew \
                [expr {$ring_first >= $clock_first ? "ring_clk" : "clk"}] [ring_pin_offset $engine $scene]]
            if {$skew > $budget} {
                lappend over "$engine [string range $scene 6 end] [format %.1f $skew]"
            }
        }
        puts $line
    }
    if {[llength $over]} {
        error "$stage: engine pin skew over $budget ps: [join $over {, }]"
    }
    puts "$stage: every engine's pin skew within $budget ps at both corners"
}

# BLOCK SIDE
# A placed block's range of pin skew, read into the shift mode for its own
# repair and checks where the level has one. Returns 1 if it does.
proc read_pin_skew_range {} {
    set file $::env(FLOW_DIR)/pin_skew_$::env(DESIGN_NAME).sdc
    if {![file exists $file]} {
        return 0
    }
    read_sdc -mode shift $file
    set_mode func
    return 1
}

# Worst shift hold with the range in place, which the block's layout must
# meet at both corners.
proc check_pin_skew_margin {stage} {
    set line "$stage: shift hold with the pin skew range"
    set short {}
    set_mode shift
    foreach scene {shift_slow shift_fast} {
        set path [lindex [find_timing_paths -path_delay min -scene $scene -sort_by_slack] 0]
        if {$path eq ""} {
            set_mode func
            error "$stage: no shift hold path in $scene"
        }
        set slack [get_property $path slack]
        append line [format " %s %.1f ps at %s" [string range $scene 6 end] $slack [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} {
            lappend short "[string range $scene 6 end] [format %.1f $slack]"
        }
    }
    set_mode func
    puts $line
    if {[llength $short]} {
        error "$stage: shift hold short with the pin skew range: [join $short {, }]"
    }
}
