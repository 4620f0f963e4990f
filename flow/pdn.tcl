source $::env(FLOW_DIR)/setup.tcl

read_checkpoint floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set pitch $::env(PDN_STRAP_PITCH)

source $::env(FLOW_DIR)/pdn_$design.tcl

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

report_stage pdn
write_db $results/pdn.odb
