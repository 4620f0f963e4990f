# PARASITICS
# The routed DEF is extracted here as the sign-off extracts it. The router's
# own extraction of the same wires read the top's clock nets faster and its
# couplings smaller, so its hold at FF came out 6.7 ps better than the
# sign-off's on an engine output into the overlap-add.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The platform's via resistances are given in the libraries' units, so one
# library is read for them.
read_liberty [lindex $::env(SLOW_LIB_FILES) 0]
source $::env(PLATFORM_DIR)/setRC.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
