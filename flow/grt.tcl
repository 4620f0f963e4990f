source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
read_checkpoint cts {SLOW FAST}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# GLOBAL ROUTE
global_route -congestion_report_file $reports/grt.congestion.rpt
estimate_parasitics -global_routing
report_stage grt_before_repair

# SHIFT PIN SKEW
source $::env(FLOW_DIR)/engine_clock_pins.tcl
read_pin_skew_range

# REPAIR
# Wires now follow their routes, and the changed nets are routed again after
# the cells that repair moved are legalized.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt.congestion_after_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage grt
write_db $results/grt.odb
