source $::env(FLOW_DIR)/setup.tcl

# VIEWS
# The top places the engine from these, one corner a session: with several
# corners loaded, every view would get the slow clock to output. The SDC
# leaves its driving cells out in this session, since the model would count
# them into every arc.
set corner $::env(VIEW_CORNER)
read_libraries [string toupper $corner]
read_db $results/place.odb
set ::views_session 1
read_constraints
estimate_parasitics -placement

file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
write_timing_model -library_name ${design}_$corner -cell_name $design $results/views/${design}_$corner.lib
