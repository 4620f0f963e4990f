source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
read_checkpoint timing_eco {SLOW FAST}

# FILL
# Every gap in the rows is filled, which the kit's rules and the well taps
# need; the fillers take their supply pins from the global connections.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# FINAL VIEWS
# The SPEF is extracted from this DEF in a session of its own.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/final.v
