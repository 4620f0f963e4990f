# ARGUMENTS
set settings [dict create blackbox {} files {} threads 4]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    if {$key eq "files"} {
        dict lappend settings files $value
    } else {
        dict set settings $key $value
    }
}
foreach key {top out sdc} {
    if {![dict exists $settings $key]} { error "synth.tcl: $key= is missing" }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out/reports

set_thread_count [dict get $settings threads]

# LIBRARIES
# The slow corner's cells first, since the first library sets the units (ps,
# fF), then the macros, whose files are in ns and pF.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef -library $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# CELLS
# Scan flops come in at the floorplan, in place of plain ones.
set_dont_use [concat $::env(DONT_USE_CELLS) SDF*]
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# SLVT stays for the paths that need it. Its leakage is priced well above the
# default, which put 40% of the cells in SLVT on the first trials.
set_layout_estimate -figures {leak_price 0.5}

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay, so
# that the RTL check of the sign-off and the equivalence check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
# Gates that synthesis adds have their test enable tied low, and the scan step
# after the floorplan joins it to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R

# HIERARCHY
# Modules stay only as names, so that cells can be counted by unit.
set_keep_hierarchy -all -across

# DESIGN
if {[dict get $settings blackbox] ne ""} {
    read_rtl -blackbox [dict get $settings blackbox]
}
read_rtl -top $top -ignore_assertions {*}[dict get $settings files]
link_design $top
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

synthesize -stages $out/stages
write_hints $out/hints

# RESULTS
write_netlist -flat -paths $out/synth.v
write_register_record -flat $out/reports/registers.tsv
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_cell_usage -flat > $out/reports/cell_usage.txt
report_checks -path_count 20 > $out/reports/checks.txt
