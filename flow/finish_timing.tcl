source $::env(FLOW_DIR)/setup.tcl

# TIMING ON EXTRACTED WIRES
set ::clock_tree_built 1
read_checkpoint final {SLOW FAST}
read_extracted final
report_stage finish
report_clock_insertion finish

# SHIFT PIN SKEW
# The pin skew budget judged again on the extracted wires: at the top the
# engines' pins against it, in a block its own hold with the range in place.
source $::env(FLOW_DIR)/engine_clock_pins.tcl
if {[llength [get_cells -filter "ref_name == dmt_engine"]]} {
    check_engine_pin_skew finish
}
if {[read_pin_skew_range]} {
    check_pin_skew_margin finish
}
