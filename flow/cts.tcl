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
# drives both from the top. Each engine's ring_clk pin is delayed to the
# arrival at its clk pin, or the engine's ring-to-main paths miss hold in the
# shift mode by as much as the top's trees differ at the far engines.
proc shift_arrival {pin} {
    set_mode shift
    with_output_to_variable text [list report_arrival -scene shift_slow -digits 3 $pin]
    set_mode func
    if {![regexp {\(scan_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "cts: no shift clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

foreach engine [get_cells -filter "ref_name == dmt_engine"] {
    set name [get_full_name $engine]
    set clock_pin [get_pins $name/clk]
    set ring_pin [get_pins $name/ring_clk]
    set box [[sta::sta_to_db_pin $ring_pin] getBBox]
    set location [list [expr {[microns [$box xMin]] - 2.0}] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set delays 0
    while {[set ring [shift_arrival $ring_pin]] < [set main [shift_arrival $clock_pin]] - $::env(CLOCK_DELAY_STEP) / 2} {
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $ring_pin \
            -buffer_name engine_ring_delay -net_name engine_ring_delay -location $location]
        set_dont_touch $buffer
        estimate_parasitics -placement
        incr delays
    }
    puts [format "cts: %s ring_clk pin delayed by %d cells to %.1f ps, against %.1f ps at its clk pin" $name $delays $ring $main]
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
