source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
read_checkpoint route {SLOW FAST}
read_extracted route
report_stage route
report_clock_insertion route

# SHIFT PIN SKEW
# A block's shift hold is judged with its pin skew range, as the finish stage
# checks it, so that a path that the range leaves short gets its delay cells
# here and not a failed finish.
source $::env(FLOW_DIR)/engine_clock_pins.tcl
read_pin_skew_range

# MISSES
# Every endpoint of either mode below the margin at some corner, with its
# worst slack there. The margins stand for the new wires, which this session
# times unextracted.
set setup_margin $::env(TIMING_ECO_SETUP_MARGIN)
set hold_margin $::env(TIMING_ECO_HOLD_MARGIN)

proc scenes_of {mode} {
    set names {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        if {[string match shift_* $name] == ($mode eq "shift")} {
            lappend names $name
        }
    }
    return $names
}

proc misses {side margin {to {}}} {
    set found {}
    foreach mode {shift func} {
        set_mode $mode
        foreach scene [scenes_of $mode] {
            set search [list -path_delay $side -scenes $scene -slack_max $margin -endpoint_path_count 1 -group_path_count 1000000]
            if {[llength $to]} {
                lappend search -to $to
            }
            foreach end [find_timing_paths {*}$search] {
                set pin [get_full_name [get_property $end endpoint]]
                set slack [get_property $end slack]
                if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
                    dict set found $pin $slack
                }
            }
        }
    }
    set_mode func
    return $found
}

# The worst slack at one endpoint over every mode and corner.
proc endpoint_slack {pin side} {
    set worst 1e30
    dict for {name slack} [misses $side 1e30 [get_pins $pin]] {
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

set setup_misses [misses max $setup_margin]
set hold_misses [misses min $hold_margin]
puts [format "timing_eco: %d setup endpoints below %.1f ps, %d hold endpoints below %.1f ps" \
    [dict size $setup_misses] $setup_margin [dict size $hold_misses] $hold_margin]
dict for {pin slack} [dict merge $setup_misses $hold_misses] {
    puts [format "timing_eco: miss %.2f ps at %s" $slack $pin]
}

if {![dict size $setup_misses] && ![dict size $hold_misses]} {
    puts "timing_eco: nothing to repair, the routed database goes on unchanged"
    write_db $results/timing_eco.odb
    exit
}

# EDITS
# Cells are recorded first, so that every cell that is added, resized or
# moved has its nets routed again and no other net is touched.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# HOLD CELLS THAT SETUP CAN'T AFFORD
# Hold repair ahead of routing pads some paths for clock arrivals that the
# routed wires move, the bit stream's port paths most. Where such a path now
# misses setup, its hold cells are taken out one at a time, as long as every
# path through the cell keeps the hold margin and the cost of one more cell
# at every corner.
set hold_cell_delay 18.0
set delay_cell [lindex [get_lib_cells */$::env(TIMING_ECO_DELAY_CELL)] 0]
set delay_cell_cost 40.0
set removed 0
set moved 0
set merged {}
proc hold_cells_on {pin} {
    set_mode func
    set cells {}
    foreach path [find_timing_paths -path_delay max -to [get_pins $pin] -scenes slow] {
        foreach point [get_property $path points] {
            set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
            if {[regexp {^hold[0-9]+$} $name] && $name ni $cells} {
                lappend cells $name
            }
        }
    }
    return $cells
}

# The worst slack of the paths through a pin, over every mode and corner.
proc through_slack {pin side} {
    set worst 1e30
    foreach mode {shift func} {
        set_mode $mode
        foreach scene [scenes_of $mode] {
            foreach path [find_timing_paths -path_delay $side -through [get_pins $pin] -scenes $scene] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
        }
    }
    set_mode func
    return $worst
}

proc path_pins {path} {
    set pins {}
    foreach point [get_property $path points] {
        lappend pins [get_full_name [get_property $point pin]]
    }
    return $pins
}

proc take_out {name} {
    global block merged removed
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
            lappend merged [[$term getNet] getName]
        }
    }
    remove_buffers $name
    incr removed
}

# The input pins of a short path's own branch, past its clock pin: those off
# the long path's pins before it joins them for the last time ahead of the
# hold cell, or, for a short path that runs along the long one from its start
# to the cell, those after it parts from them. Empty where it has neither.
proc branch_pins {short long cell} {
    set own {}
    set passed 0
    foreach pin [lrange $short 1 end] {
        set on [expr {$pin in $long}]
        if {!$passed && [string match "$cell/*" $pin]} {
            if {[llength $own]} {
                return $own
            }
            set passed 1
        }
        set input [expr {[get_property [get_pins -quiet $pin] direction] eq "input"}]
        if {!$passed && $on} {
            set entered 1
        }
        if {!$passed && !$on && $input} {
            if {[info exists entered]} {
                set own {}
                unset entered
            }
            lappend own $pin
        }
        if {$passed && !$on && $input} {
            lappend own $pin
        }
    }
    return $own
}

# Hold paths through a cell that would miss the margin without it, each with
# the pin of its own branch that has the most setup slack. An empty name
# stands for a path without a branch of its own.
proc short_branches {cell long} {
    global hold_margin hold_cell_delay
    set branches {}
    set setup {}
    foreach mode {shift func} {
        set_mode $mode
        foreach scene [scenes_of $mode] {
            set paths [find_timing_paths -path_delay min -through [get_pins $cell/A] -scenes $scene \
                -slack_max [expr {$hold_margin + $hold_cell_delay}] -endpoint_path_count 20 -group_path_count 200]
            foreach path $paths {
                set best ""
                foreach pin [branch_pins [path_pins $path] $long $cell] {
                    if {![dict exists $setup $pin]} {
                        dict set setup $pin [through_slack $pin max]
                        set_mode $mode
                    }
                    if {$best eq "" || [dict get $setup $pin] > [dict get $setup $best]} {
                        set best $pin
                    }
                }
                dict set branches $best 1
            }
        }
    }
    set_mode func
    return [dict keys $branches]
}

dict for {pin slack} $setup_misses {
    if {[get_pins -quiet $pin] eq ""} {
        continue
    }
    foreach name [hold_cells_on $pin] {
        if {[endpoint_slack $pin max] >= $setup_margin} {
            break
        }
        if {[$block findInst $name] eq "NULL"} {
            continue
        }
        if {[through_slack $name/A min] - $hold_cell_delay >= $hold_margin} {
            take_out $name
            continue
        }

        # A shorter path that shares the cell gets delay cells on its own
        # branch, as many as it needs for the cell to go, while that branch
        # keeps its setup margin and the slow corner's cost of one more cell.
        set_mode func
        set long [path_pins [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -scenes slow] 0]]
        set branches [short_branches $name $long]
        puts "timing_eco: $name pads shorter paths at [expr {[llength $branches] ? $branches : {no pin of their own}}]"
        if {"" in $branches || ![llength $branches]} {
            break
        }
        foreach branch $branches {
            set count 0
            while {[through_slack $branch min] - $hold_cell_delay < $hold_margin
                    && [through_slack $branch max] - $delay_cell_cost >= $setup_margin
                    && $count < $::env(TIMING_ECO_DELAY_LIMIT)} {
                insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $branch] \
                    -buffer_name eco_hold -net_name eco_hold_net
                incr count
                incr moved
            }
        }
        if {[through_slack $name/A min] - $hold_cell_delay < $hold_margin} {
            break
        }
        take_out $name
    }
    puts [format "timing_eco: %s now %.2f ps setup, %.2f ps hold" $pin [endpoint_slack $pin max] [endpoint_slack $pin min]]
}
set setup_misses [misses max $setup_margin]
set hold_misses [misses min $hold_margin]
puts [format "timing_eco: %d hold cells taken out, %d delay cells on shorter branches; %d setup and %d hold endpoints left below the margins" \
    $removed $moved [dict size $setup_misses] [dict size $hold_misses]]

# Setup misses are left to the resizer, without pin swaps or clones, and
# without removing the hold buffers that it would take for its own. Its
# changes can cost hold, which is looked at again after it.
if {[dict size $setup_misses]} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    set hold_misses [misses min $hold_margin]
}

# Hold misses get delay cells in front of the endpoint, one at a time, as long
# as the endpoint keeps its setup margin. repair_timing -hold leaves a few
# endpoints in every round, where these mend them.
set buffers 0
dict for {pin slack} $hold_misses {
    if {[get_pins -quiet $pin] eq ""} {
        puts "timing_eco: $pin is a port, and no delay cell is put in front of it"
        continue
    }
    set count 0
    while {$slack < $hold_margin && $count < $::env(TIMING_ECO_DELAY_LIMIT)} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
            -buffer_name eco_hold -net_name eco_hold_net
        incr count
        incr buffers
        set slack [endpoint_slack $pin min]
        if {[endpoint_slack $pin max] < $setup_margin} {
            puts "timing_eco: $pin reached its setup margin"
            break
        }
    }
    puts [format "timing_eco: %s now %.2f ps after %d delay cells" $pin $slack $count]
}

# PLACEMENT
# Only new and resized cells move; every other cell is locked meanwhile.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        dict set held $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# ROUTING
# The nets of every cell that is new, resized or moved lose their wires, so
# that the router joins them again from their new guides.
set changed {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {$location eq [$inst getLocation]} {
            continue
        }
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
foreach name $merged {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set changed $name $net
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/timing_eco.congestion.rpt
puts [format "timing_eco: %d hold cells taken out, %d delay cells added, %d cells resized, %d nets to route again" \
    $removed [expr {$buffers + $moved}] $resized [dict size $changed]]

# A routed block can stop the router with DRT-1231, a pin without an access
# point, on nets that the edits never touched. Their wires are taken off too,
# and the route is run once more.
if {[catch {route_and_count $reports/timing_eco.drc.rpt} violations]} {
    set stuck [regexp -all -inline {DRT-1231[^\n]*?net (\S+)} $violations]
    if {![llength $stuck]} {
        error $violations
    }
    foreach {match name} $stuck {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set violations [route_and_count $reports/timing_eco.drc.rpt]
}
puts "timing_eco: $violations violations left"
write_db $results/timing_eco.odb
