source $::env(FLOW_DIR)/setup.tcl

read_checkpoint place {SLOW FAST}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wires at 51 ohm/um, which is more than M2's; the
# tree's trunks run on M4 and M5 at about 20.
set_wire_rc -clock -layer $::env(MAX_ROUTING_LAYER)

# SRAM CLOCKS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that feed them, and hold repair would pay for the
# gap. Their clock pins leave the clock net here and join the register tree
# once it stands.
set sram_cells [get_cells -hierarchical -filter "ref_name == fakeram_32x46 || ref_name == fakeregfile_64x64"]
set sram_clocks {}
foreach pin [get_pins -of_objects $sram_cells -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend sram_clocks [$iterm getInst] $pin
    set root [$iterm getNet]
    $iterm disconnect
}
puts "cts: [dict size $sram_clocks] SRAMs held off the tree"

# CLOCK PORTS
# Where a clock port feeds a gate rather than the tree, as the top's clock
# muxes do, it drives a buffer of its own at the pin.
if {[info exists ::env(CLOCK_PORT_BUFFER)]} {
    foreach name {clk ring_clk scan_clk} {
        set port [[ord::get_db_block] findBTerm $name]
        set box [[lindex [$port getBPins] 0] getBBox]
        set location [list [expr {[microns [[[ord::get_db_block] getCoreArea] xMin]] + 1.0}] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -net [$port getNet] \
            -buffer_name ${name}_port -net_name ${name}_port -location $location]
        set_dont_touch $buffer
    }
}

# TREE
set tree_cells [lsort -unique [lmap cell [get_lib_cells */BUFx*_ASAP7_75t_$::env(CTS_VT)] {get_name $cell}]]
clock_tree_synthesis -buf_list $tree_cells -max_skew $::env(CTS_MAX_SKEW)

# The tree builder balances a clock gate's branch against the free tree only
# coarsely. With CLOCK_GATE_BALANCE set, a gate whose registers are clocked
# earlier than the free registers of its clock, by more than half a delay
# step, is fed through delay cells at its clock pin. A branch that comes
# late is left to the hold repair.
proc register_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc mean_arrival {pins} {
    set times [lmap pin $pins {expr {[set time [register_arrival $pin]] eq "" ? [continue] : $time}}]
    if {![llength $times]} {
        return ""
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The clock gate that a register's clock pin hangs behind, or "".
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

if {[info exists ::env(CLOCK_GATE_BALANCE)]} {
    estimate_parasitics -placement
    set gates {}
    set free {}
    foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set gate [clock_gate_of $iterm]
        if {$gate eq ""} {
            lappend free $pin
        } else {
            dict lappend gates $gate $pin
        }
    }
    set target [mean_arrival $free]
    set delays 0
    dict for {gate pins} $gates {
        set arrival [mean_arrival $pins]
        if {$arrival eq ""} {
            continue
        }
        set count [expr {round(($target - $arrival) / $::env(CLOCK_DELAY_STEP))}]
        set clock_pin [sta::db_to_sta_pin [$gate findITerm CLK]]
        set box [$gate getBBox]
        set location [list [microns [$box xMin]] [microns [$box yMin]]]
        for {set step 0} {$step < $count} {incr step} {
            set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $clock_pin \
                -buffer_name gate_clock_delay -net_name gate_clock_delay -location $location]
            set_dont_touch $buffer
            incr delays
        }
    }
    estimate_parasitics -placement
    set times [lmap pins [dict values $gates] {expr {[set time [mean_arrival $pins]] eq "" ? [continue] : $time}}]
    puts [format "cts: %d clock gates, %d delay cells; gated branches at %.1f to %.1f ps, free registers at %.1f ps" \
        [dict size $gates] $delays [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_arrival $free]]
}

# Each SRAM clock pin gets a driver of its own, fed from the net that feeds
# the leaf buffer nearest to it, so that the SRAM is clocked at the time of
# the registers around it. The pin loads a leaf as much as forty registers
# would, so the driver is a leaf's largest, and repair may not shrink it.
proc leaf_buffers {root} {
    set leaves {}
    set todo [list $root]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
            set loads [$output getNet]
            set registers 0
            foreach load [$loads getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                    incr registers
                }
            }
            if {$registers} {
                lappend leaves $inst
            } else {
                lappend todo $loads
            }
        }
    }
    return $leaves
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {[dict size $sram_clocks]} {
    set leaves [leaf_buffers $root]
}
dict for {sram pins} $sram_clocks {
    lassign [center [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]] x y
    set nearest ""
    set distance inf
    foreach leaf $leaves {
        lassign [center [$leaf getBBox]] leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $leaf
        }
    }
    set feed [[lindex [lmap pin [$nearest getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
    foreach pin $pins {
        [sta::sta_to_db_pin $pin] connect $feed
        set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $pin \
            -buffer_name sram_clock -net_name sram_clock -location [list [microns $x] [microns $y]]]
        set_dont_touch $buffer
    }
    puts [format "cts: %s clocked beside leaf %s, %.1f um away" [$sram getName] [$nearest getName] [microns $distance]]
}

# RING TREE
# The shift clock drives both trees at once, so the ring clock's small tree
# is delayed at its root to the main tree's mean insertion. Without that the
# shift clock's skew is the gap between them, about 150 ps, and every path
# from one tree to the other needs hold cells in the shift mode.
proc mean_insertion {clock} {
    lassign [dict get [clock_insertion $clock func] slow] least mean most
    return $mean
}

estimate_parasitics -placement
set target [mean_insertion clk]
set ring_port [[ord::get_db_block] findBTerm ring_clk]
set port_box [[lindex [$ring_port getBPins] 0] getBBox]
set location [list [expr {[microns [[[ord::get_db_block] getCoreArea] xMin]] + 1.0}] [microns [lindex [center $port_box] 1]]]
set delays 0
while {[set ring [mean_insertion ring_clk]] < $target - $::env(CLOCK_DELAY_STEP) / 2} {
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net [$ring_port getNet] \
        -buffer_name ring_clock_delay -net_name ring_clock_delay -location $location]
    set_dont_touch $buffer
    estimate_parasitics -placement
    incr delays
}
puts [format "cts: ring clock delayed by %d cells to %.1f ps, against %.1f ps of the main tree" $delays $ring $target]

# ENGINE RING CLOCKS
# An engine balances its two trees inside, and in the shift mode scan_clk
# drives both from the top. Each engine's ring_clk pin is delayed until it is
# no more than half a step ahead of its clk pin at the slow corner, where the
# derate spreads the two pins' arrivals most, and the pin skew is then checked
# at both corners. Routing moves the pins up to 17 ps apart either way from
# this estimate. Balanced on the mean of both corners, the pins ended up 20 ps
# apart at SS.
source $::env(FLOW_DIR)/engine_clock_pins.tcl

foreach engine [get_cells -filter "ref_name == dmt_engine"] {
    set name [get_full_name $engine]
    set ring_pin [get_pins $name/ring_clk]
    set box [[sta::sta_to_db_pin $ring_pin] getBBox]
    set location [list [expr {[microns [$box xMin]] - 2.0}] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set delays 0
    while {[set offset [ring_pin_offset $name shift_slow]] < -$::env(ENGINE_RING_DELAY_STEP) / 2} {
        set buffer [insert_buffer -buffer_cell $::env(ENGINE_RING_DELAY_CELL) -load_pins $ring_pin \
            -buffer_name engine_ring_delay -net_name engine_ring_delay -location $location]
        set_dont_touch $buffer
        estimate_parasitics -placement
        if {[incr delays] > 10} {
            error "cts: $name ring_clk pin still ahead of its clk pin after 10 delay cells"
        }
    }
    puts [format "cts: %s ring_clk pin delayed by %d cells to %+.1f ps from its clk pin at SS" $name $delays $offset]
}
if {[llength [get_cells -filter "ref_name == dmt_engine"]]} {
    check_engine_pin_skew cts
}

# PORT BUDGETS
# The SDC is read again with the tree in place, so that every port delay
# counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_mode_constraints
set_wire_rc -clock -layer $::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
report_stage tree
report_clock_insertion tree

# SHIFT PIN SKEW
read_pin_skew_range

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clock_insertion cts
write_db $results/cts.odb
