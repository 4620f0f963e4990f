set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# A corner's libraries. A level's own views come one file a corner where the
# level gives them so, and its SRAMs' typical views serve every corner.
proc corner_libraries {corner} {
    set own $::env(ADDITIONAL_LIBS)
    if {[info exists ::env(ADDITIONAL_${corner}_LIBS)] && $::env(ADDITIONAL_${corner}_LIBS) ne ""} {
        set own $::env(ADDITIONAL_${corner}_LIBS)
    }
    concat $::env(${corner}_LIB_FILES) $own
}

# One corner a session up to placement, at the slow one. From the clock tree
# on, the slow and fast corners share a session, so that each repair sees
# setup and hold where they bind.
proc read_libraries {{corners SLOW}} {
    set several [expr {[llength $corners] > 1}]
    if {$several} {
        define_corners {*}[string tolower $corners]
    }
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            if {$several} {
                read_liberty -corner [string tolower $corner] $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# From the clock tree on, the functional and the shift mode are timed
# together at every corner, as the sign-off times them, so that each repair
# also sees the hold of paths between the two clock trees, which the shift
# clock drives at once.
proc read_modes {corners} {
    set_mode func
    set_mode shift
    foreach corner $corners {
        define_scene shift_[string tolower $corner] -mode shift \
            -liberty [corner_libraries $corner]
    }
    read_mode_constraints
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Both modes' SDC, read again once the tree is built. The flow leaves scan_en
# free in the functional mode, so that shift paths get their hold repair with
# the functional ones; the shift mode holds it high, as the sign-off does.
# Timing that is to be compared with the sign-off's reads them as they are.
proc read_mode_constraints {{scan_free 1}} {
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    set_mode func
    if {$scan_free} {
        unset_case_analysis [get_ports scan_en]
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        each_mode {set_propagated_clock [all_clocks]}
    }
}

# A stage's extraction by the sign-off's method, with the constraints as the
# sign-off reads them. The SPEF comes ahead of the SDC, so that the port
# budgets count from the extracted mean clock arrival, and after it once more,
# since a load that the SDC sets after the wires would be timed wrongly.
proc read_extracted {stage} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
    read_mode_constraints 0
    read_spef $::env(RESULTS_DIR)/$stage.spef
}

# A script run in each mode, the functional one last, which stays current.
proc each_mode {script} {
    foreach mode {shift func} {
        set_mode $mode
        uplevel 1 $script
    }
}

proc read_checkpoint {name {corners SLOW}} {
    read_libraries $corners
    read_db $::env(RESULTS_DIR)/$name.odb
    if {[llength $corners] > 1} {
        read_modes $corners
    } else {
        read_constraints
    }
}

# The router's report holds the violations left at the end of its route.
proc route_and_count {report} {
    detailed_route -output_drc $report -verbose 1
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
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

# CLOCK INSERTION
# Insertion delay of a clock at each corner over the clock pins of the
# registers and SRAMs that it reaches, midway between early and late arrival
# as the budgets count it: {corner {min mean max}}.
proc clock_insertion {clock mode} {
    set_mode $mode
    set head "($clock ^) r "
    set found {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        if {[string match shift_* $corner] != ($mode eq "shift")} {
            continue
        }
        set times {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            set at [string first $head $text]
            if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
                lappend times [expr {($early + $late) / 2}]
            }
        }
        if {![llength $times]} {
            continue
        }
        set times [lsort -real $times]
        dict set found $corner [list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
    }
    set_mode func
    return $found
}

# Every clock of both modes; scan_clk drives both trees in the shift mode, so
# its skew is the skew between them.
proc report_clock_insertion {stage} {
    set file [open $::env(REPORTS_DIR)/$stage.clock.rpt w]
    foreach {mode clock} {func clk func ring_clk shift scan_clk} {
        dict for {corner figures} [clock_insertion $clock $mode] {
            lassign $figures least mean most
            set line [format "%s: %s insertion at %s min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
                $stage $clock $corner $least $mean $most [expr {$most - $least}]]
            puts $line
            puts $file $line
        }
    }
    close $file
}
