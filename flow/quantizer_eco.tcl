source $::env(FLOW_DIR)/setup.tcl

# START
# The signed-off database, routed and filled, with both corners and modes.
set ::clock_tree_built 1
read_libraries {SLOW FAST}
read_db $::env(ECO_START)
read_modes {SLOW FAST}
source $::env(ECO_CONE)

set db [ord::get_db]
set block [ord::get_db_block]

# The database keeps the brackets of an escaped Verilog name escaped, and a
# DEF reader takes an unescaped bracket for a bus bit, so new cells and nets
# are named the same way.
proc db_name {name} {
    if {[string first "\\\[" $name] >= 0} {
        return $name
    }
    string map {\[ \\\[ \] \\\]} $name
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [db_name $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}
}

# Every signal net's pins, by name, so that the nets the change touches can
# be found afterwards.
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# START POINT OF NEW CELLS
# The centre of the output registers and of the registers that feed the new
# cones.
set xs {}
set ys {}
foreach name $eco_changed {
    lassign [inst_center [find_inst $name]] x y
    lappend xs $x
    lappend ys $y
}
foreach connection $eco_connections {
    lassign $connection name pin kind ref pin_of_ref
    if {$kind eq "pin"} {
        lassign [inst_center [find_inst $ref]] x y
        lappend xs $x
        lappend ys $y
    }
}
set center [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]

# SPARE CELLS
# A spare is a gate that drives nothing, whatever its name.
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [sequential $inst]} {
        continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [$net getBTerms] ne "")} {
                incr loaded
            }
        }
    }
    if {$outputs > 0 && $loaded == 0} {
        incr spares
    }
}
puts "eco: $spares spare cells in the database"

# INCREMENTAL ROUTING
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
remove_fillers
set before [net_pins]
set names_before [dict create]
set locations_before [dict create]
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] [[$inst getMaster] getName]
    dict set locations_before [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# CHANGED REGISTERS
# Their data pins are cut from the old cones, which are swept once the new
# ones are in, since a new cone may take some of their nets.
set queue {}
foreach name $eco_changed {
    set iterm [[find_inst $name] findITerm D]
    set net [$iterm getNet]
    $iterm disconnect
    lappend queue $net
}

# NEW CONES
set created {}
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    lappend created [odb::dbInst_create $block $master [db_name $name]]
}
foreach connection $eco_connections {
    lassign $connection name pin kind ref pin_of_ref
    switch $kind {
        new {
            set net [$block findNet $ref]
            if {$net eq "NULL"} {
                set net [$block findNet [db_name $ref]]
            }
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [db_name $ref]]
            }
        }
        pin {
            set net [[[find_inst $ref] findITerm $pin_of_ref] getNet]
        }
        port {
            set net [[$block findBTerm $ref] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net for $name/$pin ($kind $ref $pin_of_ref)"
    }
    [[find_inst $name] findITerm $pin] connect $net
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "eco: [llength $created] cells of the new cones"

# SCAN
# Each added flop joins the chain right ahead of its clock neighbour, so that
# every flop stays on a chain. The chain grows by one flop and its inversion
# flips, which the scan check reads from the netlist.
foreach pair $eco_siblings {
    lassign $pair name sibling_name
    set flop [find_inst $name]
    set sibling [find_inst $sibling_name]
    set scan_in [$sibling findITerm SI]
    set chain [$scan_in getNet]
    if {$chain eq "NULL"} {
        error "eco: $sibling_name is on no chain"
    }
    $scan_in disconnect
    $scan_in connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $chain
    [$flop findITerm SE] connect [[$sibling findITerm SE] getNet]
}

# OLD CONES
# Every gate left with no load is removed, back to registers and to logic
# that is still in use.
proc has_loads {net} {
    if {[$net getBTerms] ne ""} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

set removed 0
set destroyed [dict create]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $destroyed $net] || [has_loads $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[sequential $inst]} {
            continue
        }
        set dead 1
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$pin isOutputSignal]} {
                if {[has_loads [$pin getNet]]} {
                    set dead 0
                }
            } else {
                lappend inputs [$pin getNet]
            }
        }
        if {$dead} {
            odb::dbInst_destroy $inst
            incr removed
            lappend queue {*}$inputs
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
        dict set destroyed $net 1
    }
}
puts "eco: $removed cells removed"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the cells it connects to, found by a
# few rounds of averaging, and only new cells may move when legalized.
set new_ids [dict create]
foreach inst $created {
    dict set new_ids [$inst getId] 1
}
set position [dict create]
foreach inst $created {
    dict set position [$inst getId] $center
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $created {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbor [$other getInst]
                if {$neighbor eq $inst} {
                    continue
                }
                if {[dict exists $new_ids [$neighbor getId]]} {
                    lassign [dict get $position [$neighbor getId]] x y
                } else {
                    lassign [inst_center $neighbor] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set position [$inst getId] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $created {
    lassign [dict get $position [$inst getId]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# ROOM
# The rows under the new cells' start points, with the old cones gone and
# before fill, must have twice the new cells' area free, or legalizing would
# push them far from their loads.
set xs {}
set ys {}
set needed 0.0
foreach inst $created {
    lassign [inst_center $inst] x y
    lappend xs $x
    lappend ys $y
    set needed [expr {$needed + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set x0 [tcl::mathfunc::min {*}$xs]
set x1 [tcl::mathfunc::max {*}$xs]
set y0 [tcl::mathfunc::min {*}$ys]
set y1 [tcl::mathfunc::max {*}$ys]
set used 0.0
foreach inst [$block getInsts] {
    if {[dict exists $new_ids [$inst getId]]} {
        continue
    }
    lassign [inst_center $inst] x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set used [expr {$used + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
}
set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
set free [expr {$area - $used}]
puts [format "eco: new cells start in %.1f x %.1f um at (%.1f, %.1f), %.0f%% used, %.1f um2 free for %.1f um2" \
    [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] [microns $x0] [microns $y0] \
    [expr {100 * $used / $area}] [microns [microns $free]] [microns [microns $needed]]]
if {$free < 2 * $needed} {
    error "eco: no room for the new cells beside the quantizers"
}

proc legalize {insts} {
    set held {}
    foreach inst $insts {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

set old_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $new_ids [$inst getId]]} {
        lappend old_insts $inst
    }
}
# Each new cell keeps a site free on either side, so that the router can
# reach its pins without moving the wires of the old cells beside it.
set_placement_padding -instances $created -left 1 -right 1
legalize $old_insts

# REPAIR
# Only new cells and nets may change: every other cell is held. Don't-touch
# keeps an old cell's master but not its place, since the repair legalizes
# each buffer it inserts and shifts its neighbours to make room; so the old
# cells are locked as well until the repair ends.
estimate_parasitics -placement
set held {}
set locked {}
foreach inst $old_insts {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Nets whose pins the patch left as they were are held too: the repair
# times the whole engine on estimated wires, and left free it buffered old
# paths far from the change, whose routed timing had passed, and the router
# then moved the wires around those buffers.
set old_nets {}
set pins_now [net_pins]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $pins_now $name]} {
        $net setDoNotTouch 1
        lappend old_nets $net
    }
}
puts "eco: [llength $old_nets] unchanged nets held during repair"
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach net $old_nets {
    $net setDoNotTouch 0
}
legalize $old_insts

# Every old cell must stand where it stood at the start.
set moved 0
foreach inst $old_insts {
    if {[$inst getLocation] ne [dict get $locations_before [$inst getName]]} {
        puts "eco: [$inst getName] moved from [dict get $locations_before [$inst getName]] to [$inst getLocation]"
        incr moved
    }
}
if {$moved} {
    error "eco: $moved cells of the signed-off engine moved"
}
check_placement -verbose

# CHANGED NETS
# Every net whose pins changed loses its wires and is routed again.
set after [net_pins]
set touched {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend touched $name
    }
}
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt

# HELD WIRES
# The router mends the violations of its first pass by rerouting every net in
# their way, and in the signed-off run that moved about 290 nets whose pins
# the patch left as they were. Each such net is handed to the router as fixed
# special wiring, shape for shape, so that only the changed nets are routed,
# around it. Its own wire is detached meanwhile and attached again unchanged
# once the router is done. A net with metal on M1 or M2 over a new
# cell stays free, since fixed metal there can shut in the cell's pins.
set touched_names [dict create]
foreach name $touched {
    dict set touched_names $name 1
}
# The repair may have rebuilt new cones, so the new cells are taken again as
# every cell that is not an old one.
set old_ids [dict create]
foreach inst $old_insts {
    dict set old_ids [$inst getId] 1
}
set new_boxes {}
foreach inst [$block getInsts] {
    if {[dict exists $old_ids [$inst getId]]} {
        continue
    }
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [lindex $new_boxes 0] area_x0 area_y0 area_x1 area_y1
foreach box $new_boxes {
    lassign $box x0 y0 x1 y1
    set area_x0 [expr {min($area_x0, $x0)}]
    set area_y0 [expr {min($area_y0, $y0)}]
    set area_x1 [expr {max($area_x1, $x1)}]
    set area_y1 [expr {max($area_y1, $y1)}]
}
proc over_new_cell {layer x0 y0 x1 y1} {
    if {$layer ni {M1 M2} || $x1 < $::area_x0 || $x0 > $::area_x1 || $y1 < $::area_y0 || $y0 > $::area_y1} {
        return 0
    }
    foreach box $::new_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            return 1
        }
    }
    return 0
}
set held_wires {}
set held_shapes 0
set freed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched_names [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set items {}
    set free 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            lappend items [list via $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}]]
            set layer [[$via getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
            lappend items [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        if {[over_new_cell $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            set free 1
            break
        }
    }
    if {$free} {
        incr freed
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $items {
        if {[lindex $item 0] eq "via"} {
            lassign $item kind via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $item kind layer x0 y0 x1 y1
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        }
        incr held_shapes
    }
    $wire detach
    $net setSpecial
    lappend held_wires [list $net $wire $swire]
}
puts "eco: [llength $held_wires] nets held as fixed wiring ($held_shapes shapes) while the changed nets are routed, $freed free over the new cells"

# DETAILED ROUTE
detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
foreach held $held_wires {
    lassign $held net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
}
set file [open $reports/eco.drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "eco: $violations violations left"
write_db $results/route.odb
write_def $results/route.def

# RECORD
# Cells by name against the start: added, removed, and kept with another master.
set counts [dict create added 0 removed 0 resized 0]
set file [open $reports/eco.cells.txt w]
set names_after [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set names_after $name $master
    if {![dict exists $names_before $name]} {
        puts $file "added $name $master"
        dict incr counts added
    } elseif {[dict get $names_before $name] ne $master} {
        puts $file "resized $name [dict get $names_before $name] $master"
        dict incr counts resized
    }
}
dict for {name master} $names_before {
    if {![dict exists $names_after $name]} {
        puts $file "removed $name $master"
        dict incr counts removed
    }
}
close $file
puts "eco: cells added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized]"

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
report_stage eco
report_clock_insertion eco
