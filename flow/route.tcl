source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
read_checkpoint grt {SLOW FAST}

# DETAILED ROUTE
# A call that stops with violations left is followed by one more, which goes
# on from its wires.
set violations [route_and_count $reports/route.drc.rpt]
if {$violations > 0} {
    set violations [route_and_count $reports/route.drc.rpt]
}
puts "route: $violations violations left"

# The timing of the routed wires is read by the next stage, on the sign-off's
# extraction of this DEF.
write_db $results/route.odb
write_def $results/route.def
