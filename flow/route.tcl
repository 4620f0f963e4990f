source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
read_checkpoint grt {SLOW FAST}

# The router's report holds the violations left at the end of its route.
proc route_and_count {} {
    detailed_route -output_drc $::reports/route.drc.rpt -verbose 1
    set file [open $::reports/route.drc.rpt]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

# DETAILED ROUTE
# A call that stops with violations left is followed by one more, which goes
# on from its wires.
set violations [route_and_count]
if {$violations > 0} {
    set violations [route_and_count]
}
puts "route: $violations violations left"
write_db $results/route.odb

# TIMING ON EXTRACTED WIRES
# The timer takes the extracted wires through a SPEF file.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
report_stage route
report_clock_insertion route
