source $::env(FLOW_DIR)/setup.tcl

read_libraries
read_verilog $results/synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_PLACE_HALO)

# CELL AREA
# Flops count as their scan twins, which replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

proc macros_named {pattern count} {
    set found {}
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: $count macros should match $pattern, found [llength $found]"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {inst} {
    set master [$inst getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# A pin on the west or east edge, on the M4 track nearest to y.
proc place_side_pin {name edge y} {
    set x [expr {$edge eq "west" ? 0.0 : $::die_width}]
    set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $x $y] -force_to_die_boundary
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

switch $design {
    dmt_engine {
        # OUTLINE
        # The height is a whole number of supply pitches, and the width keeps
        # the area.
        set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
        set step $::env(HEIGHT_STEP)
        set die_height [expr {ceil((sqrt($core_area * $::env(CORE_ASPECT_RATIO)) + 2 * $margin) / $step - 1e-6) * $step}]
        set core_height [expr {$die_height - 2 * $margin}]
        set step $::env(WIDTH_STEP)
        set die_width [expr {ceil(($core_area / $core_height + 2 * $margin) / $step - 1e-6) * $step}]
        set die_width [format %.3f $die_width]
        set die_height [format %.3f $die_height]
        set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
        initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] -core_area $core
        source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
        lassign $core core_x0 core_y0 core_x1 core_y1

        # SRAMS
        # Data flows from north to south. The symbol store sits in the north-east
        # corner below the link pins, the two tables in the north-west corner
        # beside the mapper, and the reorder banks in the south corners with the
        # filter between them. Pins are on each macro's west edge, so MY turns
        # them east. Every macro faces its pins into the core, with the halo in
        # front free for hold buffers.
        set store [macros_named *store* 1]
        set tables [macros_named *table* 2]
        set banks [macros_named *reorder* 2]

        lassign [master_size $store] width height
        set store_x [snap [expr {$core_x1 - $width}] 0.054]
        set store_y [snap [expr {$core_y1 - $height}] 0.048]
        place_at $store $store_x $store_y R0

        lassign [master_size [lindex $tables 0]] width height
        set table_y $core_y1
        foreach table $tables {
            set table_y [snap [expr {$table_y - $height}] 0.048]
            place_at $table $core_x0 $table_y MY
            set table_y [expr {$table_y - $halo}]
        }
        set tables_x1 [expr {$core_x0 + $width}]

        lassign [master_size [lindex $banks 0]] width height
        place_at [lindex $banks 0] $core_x0 $core_y0 MY
        set bank_x [snap [expr {$core_x1 - $width}] 0.054]
        place_at [lindex $banks 1] $bank_x $core_y0 R0
        set banks_x0 [expr {$core_x0 + $width}]

        # PINS
        # Clock mid-height on the west edge, with the resets and test controls
        # below it and the ring above. Each scan chain enters on the west edge
        # and leaves on the east edge at the same height, as the ring does, so
        # that neighbouring engines join across a channel.
        set middle [expr {$die_height / 2}]
        place_side_pin clk west $middle
        set y $middle
        foreach name {rst_n ring_clk ring_rst_n test_mode scan_en} {
            set y [expr {$y - 0.96}]
            place_side_pin $name west $y
        }
        set y [expr {$middle + 0.96}]
        foreach index {0 1 2 3 4 5 6 7 8} {
            place_side_pin "ring_in\[$index\]" west $y
            place_side_pin "ring_out\[$index\]" east $y
            set y [expr {$y + 0.48}]
        }
        place_side_pin "scan_in\[8\]" west $y
        place_side_pin "scan_out\[8\]" east $y
        set chains [expr {$::env(SCAN_CHAINS) - 1}]
        for {set chain 0} {$chain < $chains} {incr chain} {
            set y [expr {$core_y0 + ($chain + 0.5) * ($core_y1 - $core_y0) / $chains}]
            if {abs($y - $middle) < 7.2} {
                set y [expr {$y < $middle ? $middle - 7.2 : $middle + 7.2}]
            }
            place_side_pin "scan_in\[$chain\]" west $y
            place_side_pin "scan_out\[$chain\]" east $y
        }

        # Link pins between the tables and the store, sample pins between the
        # reorder banks.
        set link_pins [concat sym_start sym_skip sym_apply lnk_valid lnk_last lnk_ready [bus lnk_data 32]]
        set_io_pin_constraint -pin_names $link_pins -region "top:[expr {$tables_x1 + $halo}]-[expr {$store_x - $halo}]"
        set sample_pins [concat smp_sof [bus smp_data 80] [bus tail_data [llength [get_ports tail_data*]]]]
        set_io_pin_constraint -pin_names $sample_pins -region "bottom:[expr {$banks_x0 + $halo}]-[expr {$bank_x - $halo}]"
    }
    dmt_tx {
        set engines [macros_named u_engine_* 8]
        lassign [master_size [lindex $engines 0]] engine_width engine_height
        set channel $::env(CHANNEL)

        # STRIPS
        # The north strip holds the splitter, the south strip the overlap-add,
        # combiners, clip count and DAC flops, and the west strip the rest.
        # Each starts at the plan's width and grows to hold its cells at the
        # starting utilization.
        set groups {north {u_splitter*} south {g_overlap* g_slot* u_dac_out* u_clip_counter*}}
        set group_area {north 0.0 south 0.0 west 0.0}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            set twin [scan_twin $master]
            if {$twin ne ""} {
                set master $twin
            }
            set group west
            dict for {name patterns} $groups {
                foreach pattern $patterns {
                    if {[string match $pattern [$inst getName]]} {
                        set group $name
                    }
                }
            }
            dict set group_area $group [expr {[dict get $group_area $group] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        set fill [expr {$::env(CORE_UTILIZATION) / 100.0}]
        set west [expr {ceil($::env(STRIP_WEST) / 0.432) * 0.432}]
        set east [expr {ceil($::env(STRIP_EAST) / 0.432) * 0.432}]
        set die_width [expr {$west + 4 * $engine_width + 3 * $channel + $east}]
        set rows_height [expr {2 * $engine_height + $channel}]
        set north [expr {max($::env(STRIP_NORTH), [dict get $group_area north] / $fill / $die_width + $margin)}]
        set south [expr {max($::env(STRIP_SOUTH), [dict get $group_area south] / $fill / $die_width + $margin)}]
        set north [expr {ceil($north / 2.16) * 2.16}]
        set south [expr {ceil($south / 2.16) * 2.16}]
        set west_need [expr {[dict get $group_area west] / $fill / $rows_height + $margin}]
        if {$west_need > $west} {
            set west [expr {ceil($west_need / 0.432) * 0.432}]
            set die_width [expr {$west + 4 * $engine_width + 3 * $channel + $east}]
        }
        set die_height [expr {$south + $rows_height + $north}]
        set die_width [format %.3f $die_width]
        set die_height [format %.3f $die_height]
        puts [format "floorplan: strips north %.2f south %.2f west %.2f east %.2f um; cells north %.0f south %.0f west %.0f um2" \
            $north $south $west $east [dict get $group_area north] [dict get $group_area south] [dict get $group_area west]]

        # OUTLINE
        set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
        initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] -core_area $core
        source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

        # ENGINES
        # Two rows of four in R0, the low subband north and the high subband
        # south, so that column k is slot k. Rows and columns stand one channel
        # apart, and the row pitch is a whole number of supply pitches.
        foreach inst $engines {
            if {![regexp {u_engine_(lo|hi)(\d)$} [$inst getName] -> band column]} {
                error "floorplan: engine [$inst getName] has no band and column"
            }
            set x [expr {$west + $column * ($engine_width + $channel)}]
            set y [expr {$band eq "hi" ? $south : $south + $engine_height + $channel}]
            place_at $inst [format %.3f $x] [format %.3f $y] R0
        }

        # PINS
        # Clock, resets and test controls on the west edge at the middle
        # channel, where the clock trunk starts; ring and scan pins beside them.
        set middle [expr {$south + $engine_height + $channel / 2}]
        set y [expr {$middle - 2.4}]
        foreach name {rst_n ring_rst_n test_mode scan_en clk ring_clk scan_clk} {
            place_side_pin $name west $y
            set y [expr {$y + 0.96}]
        }
        set west_pins [concat [bus ring_in 9] [bus ring_out 9] [bus scan_in $::env(SCAN_CHAINS)] [bus scan_out $::env(SCAN_CHAINS)]]
        set_io_pin_constraint -pin_names $west_pins -region "left:[expr {$south}]-[expr {$die_height - $north}]"
        set_io_pin_constraint -pin_names [bus bs_data 256] -region top:*

        # The handshake pins sit mid-way along the north edge, where the splitter's
        # control is equally far from the links above every column.
        set center [expr {$die_width / 2}]
        set_io_pin_constraint -pin_names {bs_valid bs_sof bs_ready} -region "top:[expr {$center - 5}]-[expr {$center + 5}]"

        # Slot k's DAC pins lie below column k.
        for {set slot 0} {$slot < 4} {incr slot} {
            set x0 [expr {$west + $slot * ($engine_width + $channel)}]
            set x1 [expr {$x0 + $engine_width}]
            set slot_pins "dac_sof\[$slot\]"
            for {set bit [expr {64 * $slot}]} {$bit < 64 * ($slot + 1)} {incr bit} {
                lappend slot_pins "dac_a\[$bit\]" "dac_b\[$bit\]"
            }
            if {$slot == 0} {
                lappend slot_pins dac_valid
            }
            set_io_pin_constraint -pin_names $slot_pins -region "bottom:$x0-$x1"
        }
    }
}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# TAPS
# Rows stop a halo short of every macro, which keeps cells out of it.
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl

report_design_area
report_stage floorplan
write_db $results/floorplan.odb
