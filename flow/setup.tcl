set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# One corner a session; layout stages run at the slow one.
proc read_libraries {{corner SLOW}} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(${corner}_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

proc read_checkpoint {name} {
    read_libraries
    read_db $::env(RESULTS_DIR)/$name.odb
    read_constraints
}

# A setting in microns, snapped down to a step.
proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc report_stage {stage} {
    set reports $::env(REPORTS_DIR)
    report_design_area > $reports/$stage.area.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 10 > $reports/$stage.hold.rpt
    report_worst_slack -max > $reports/$stage.summary.rpt
    report_tns >> $reports/$stage.summary.rpt
    report_worst_slack -min >> $reports/$stage.summary.rpt
    report_design_area >> $reports/$stage.summary.rpt
}

# The scan twin of a flop master: DFFHQNxN becomes SDFHxN in the same Vt.
proc scan_twin {master} {
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
        return ""
    }
    set twin [[ord::get_db] findMaster SDFH$drive$suffix]
    if {$twin eq "NULL"} {
        error "scan_twin: no scan flop SDFH$drive$suffix for [$master getName]"
    }
    return $twin
}
