source $::env(FLOW_DIR)/setup.tcl

read_checkpoint pdn

# The flow leaves scan_en free, so that shift paths get their hold repair with
# the functional ones; test_mode stays low.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# CLOCK GATES
# With CLOCK_GATE_PLACEMENT set, each clock gate moves to the middle of the
# registers it clocks, so that its branch of the tree starts at its bank and
# stays short. Legalization follows with the other cells.
if {[info exists ::env(CLOCK_GATE_PLACEMENT)]} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} {
            continue
        }
        set master [$inst getMaster]
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
        incr moved
    }
    puts "place: $moved clock gates moved to their registers"
}

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# PORT BUFFERS
# Put in once the chains reach the scan ports; each lands at its pin and is
# legalized with the rest.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design

# A level whose paths are mostly wires between hard blocks (the top) repairs
# setup here, since its synthesis holds the blocks as black boxes and sees
# none of these wires. Its cells fill a few percent of the core, so the repair
# may spend area freely, and the margin is kept for the routes to come.
if {[info exists ::env(PLACE_SETUP_MARGIN)]} {
    set_opt_config -area_per_period 20
    repair_timing -setup -skip_pin_swap -setup_margin $::env(PLACE_SETUP_MARGIN)
}
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
