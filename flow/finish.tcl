source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
read_checkpoint route {SLOW FAST}

# FILL
# Every gap in the rows is filled, which the kit's rules and the well taps
# need; the fillers take their supply pins from the global connections.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# FINAL VIEWS
# The database and the DEF are written ahead of extraction, which would drop
# the router's patches from them.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/final.v

# TIMING ON EXTRACTED WIRES
# The SDC is read again once the wires are in, so that the port budgets count
# from the extracted mean clock arrival, and the SPEF after it once more,
# since a load that the SDC sets after the wires would be timed wrongly.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
read_mode_constraints
read_spef $results/final.spef
report_stage finish
report_clock_insertion finish
