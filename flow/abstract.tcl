source $::env(FLOW_DIR)/setup.tcl

# VIEWS
# The top places the engine from these, one corner a session: with several
# corners loaded, every view would get the slow clock to output. The SDC
# leaves its driving cells out in this session, since the model would count
# them into every arc. Arcs come from the routed and filled engine with its
# tree built, on the wires that the finishing stage extracted. The SPEF comes
# ahead of the SDC, so that the port budgets count from the extracted mean
# clock arrival, and after it again for the loads that the SDC sets.
set corner $::env(VIEW_CORNER)
read_libraries [string toupper $corner]
read_db $results/final.odb
read_spef $results/final.spef
set ::views_session 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# While test_mode is low the reset ports reach only the synchronizers' clears,
# which the engine's constraints bound by a maximum delay. The model keeps no
# such exception and would turn the clears into recovery arcs against the
# clock, so the reset pins are cut here and the top bounds them to its own
# share instead.
set_false_path -from [get_ports {rst_n ring_rst_n}]

file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
write_timing_model -library_name ${design}_$corner -cell_name $design $results/views/${design}_$corner.lib
