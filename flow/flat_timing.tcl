set view $::env(FLAT_VIEW)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set checks $::env(CHECKS_DIR)
set name $view.$mode.$corner
set started [clock milliseconds]
file mkdir $checks

if {$view ni {flat top}} {
    error "flat_timing: FLAT_VIEW is flat or top, not $view"
}

# A trial run may go without the top's SPEF. Its wires then stay unannotated,
# and the checker refuses the result.
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
if {$top_spef eq "" && ![info exists ::env(WITHOUT_TOP_SPEF)]} {
    error "flat_timing: TOP_SPEF is not set"
}

# LIBRARIES
# One corner a session: with several loaded, clock latencies mix them. The
# top alone takes the engine's view of the same corner.
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(SRAM_LIBS)] {
    read_liberty $lib
}
if {$view eq "top"} {
    read_liberty $::env(ENGINE_LIB)
}

# NETLISTS
# Flat, the engine's own netlist defines dmt_engine, so its view is never read.
if {$view eq "flat"} {
    read_verilog $::env(ENGINE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design -hier dmt_tx
set engines [lsort [lmap cell [get_cells -filter "ref_name == dmt_engine"] {get_full_name $cell}]]

# PARASITICS
# The SPEF comes ahead of the SDC, so that the port budgets count from the
# extracted mean clock arrival, and after it again for the loads that the SDC
# sets. Each engine copy takes the engine's own SPEF.
proc read_parasitics {} {
    global view engines top_spef
    if {$top_spef ne ""} {
        read_spef $top_spef
    }
    if {$view eq "flat"} {
        foreach engine $engines {
            read_spef -path $engine $::env(ENGINE_SPEF)
        }
    }
}
read_parasitics

# CONSTRAINTS
# The top's port budgets count from the register nearest the mean clock
# arrival. Flat, the engines' registers would move that mean, by about 15 ps
# at the bit stream's inputs, so a flat session counts from the register
# that the top's own session of the same mode and corner chose.
set ::clock_tree_built 1
set references $checks/references.$mode.$corner
if {$view eq "top"} {
    read_sdc $::env(SDC_FILE)
    set file [open $references w]
    foreach clock [all_clocks] {
        set words [at_mean_arrival [get_name $clock]]
        if {[set index [lsearch -exact $words -reference_pin]] >= 0} {
            puts $file [list [get_name $clock] [get_full_name [lindex $words $index+1]]]
        }
    }
    close $file
} else {
    if {![file exists $references]} {
        error "flat_timing: $references is missing; the top's session of $mode at $corner runs first"
    }
    set file [open $references]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line clock pin
        set ::flat_reference($clock) $pin
    }
    close $file
    proc at_mean_arrival {clock} {
        if {![info exists ::flat_reference($clock)]} {
            error "flat_timing: the top's session chose no reference register for $clock"
        }
        list -clock $clock -reference_pin [get_pins $::flat_reference($clock)]
    }
    set file [open $::env(SDC_FILE)]
    set text [read $file]
    close $file
    if {![regsub -line {^source .*/sdc\.tcl$} $text "" text]} {
        error "flat_timing: $::env(SDC_FILE) sources no port budget helper"
    }
    uplevel #0 $text
}
set_propagated_clock [all_clocks]

# The top's SDC leaves out what the engine's own constraints set inside it,
# which its view carries for the top alone. Flat, the SRAMs keep their 10%
# derate, since their views are typical only, and in the functional mode the
# 80 ps that their paths from the main clock must keep. As in the engine's
# own timing, the ring domain's table writes keep the crossing's bound.
set sram_cells [get_cells -hierarchical -filter "ref_name == fakeram_32x46 || ref_name == fakeregfile_64x64"]
if {$view eq "flat"} {
    set sram_masters [get_lib_cells {*/fakeram_32x46 */fakeregfile_64x64}]
    set_timing_derate -cell_delay -early 0.90 $sram_masters
    set_timing_derate -cell_delay -late 1.10 $sram_masters
    if {$mode eq "func"} {
        set sram_read_clocks [get_pins -of_objects $sram_cells -filter "name == clk || name == rclk"]
        set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input && !is_clock"]
        set_max_delay 660.7 -from $sram_read_clocks
        set_max_delay 660.7 -from [get_clocks clk] -to $sram_inputs
    }
}
read_parasitics

# ANNOTATION
# Only loaded nets count. Tie cells and the full adders' unused carry outputs
# have no wires worth timing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial 0
foreach line [lrange [split $annotation \n] 1 end] {
    set driver [get_pins -quiet [string trim $line]]
    if {$driver eq ""} {
        continue
    }
    set inputs [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
    if {[llength [get_pins -of_objects [get_nets -of_objects $driver]]] > 1 && [llength $inputs]} {
        lappend unannotated [get_full_name $driver]
    }
}
regexp {Found (\d+) partially} $annotation -> partial

# SLACK BY CLOCK
# Each endpoint counts once a clock, at its worst slack, into the TNS. Path
# delays, recovery and removal go to the clock that captures them.
proc clock_name {end} {
    set clock [get_property $end endpoint_clock]
    expr {$clock eq "" ? "unclocked" : [get_name $clock]}
}

set slack {}
foreach {check side} {setup max hold min} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set clock [clock_name $end]
        set value [get_property $end slack]
        if {![dict exists $worst $clock] || $value < [dict get $worst $clock]} {
            dict set worst $clock $value
        }
    }
    set failing {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
        set value [get_property $end slack]
        if {$value >= 0} {
            continue
        }
        set key [list [clock_name $end] [get_full_name [get_property $end endpoint]]]
        if {![dict exists $failing $key] || $value < [dict get $failing $key]} {
            dict set failing $key $value
        }
    }
    dict for {clock value} $worst {
        set tns 0.0
        set count 0
        dict for {key missed} $failing {
            if {[lindex $key 0] eq $clock} {
                set tns [expr {$tns + $missed}]
                incr count
            }
        }
        dict set slack $check $clock [list $value $tns $count]
    }
}

# ENGINE BOUNDARY
# The worst path through each engine pin, in both views, so that the checker
# can match them. The clock pins carry no data.
set boundary {}
foreach engine $engines {
    foreach pin [get_pins -of_objects [get_cells $engine]] {
        set pin_name [get_full_name $pin]
        if {[regexp {/(clk|ring_clk)$} $pin_name]} {
            continue
        }
        set entry {}
        foreach {check side} {setup max hold min} {
            set end [lindex [find_timing_paths -path_delay $side -through $pin -sort_by_slack] 0]
            if {$end eq ""} {
                continue
            }
            dict set entry $check [list [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        dict set boundary $pin_name $entry
    }
}

# CLOCK INSERTION
# Flat only: the arrival at every register and SRAM clock pin, midway between
# early and late as the budgets count it, and the latest late arrival beside
# it. Inside an engine the insertion counts from its clock pin; scan_clk enters
# an engine at both clock pins and counts from the earlier one.
proc clock_arrival {pin clock} {
    with_output_to_variable text {report_arrival $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    list [expr {($early + $late) / 2}] $late
}

set insertion {}
if {$view eq "flat"} {
    set sram_clocks [get_pins -of_objects $sram_cells -filter "is_clock"]
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        set engine_pins [dict get {clk clk ring_clk ring_clk scan_clk {clk ring_clk}} $clock]
        set roots {}
        foreach engine $engines {
            set earliest {}
            foreach port $engine_pins {
                set arrival [clock_arrival [get_pins $engine/$port] $clock]
                if {[llength $arrival] && ($earliest eq "" || [lindex $arrival 0] < [lindex $earliest 0])} {
                    set earliest $arrival
                }
            }
            if {[llength $earliest]} {
                dict set roots $engine $earliest
            }
        }
        set sinks {}
        foreach pin [concat [all_registers -rise_clock $clock -edge_triggered -clock_pins] $sram_clocks] {
            set pin_name [get_full_name $pin]
            if {[dict exists $sinks $pin_name]} {
                continue
            }
            set arrival [clock_arrival $pin $clock]
            if {[llength $arrival]} {
                dict set sinks $pin_name $arrival
            }
        }
        set groups {}
        dict for {pin_name arrival} $sinks {
            lassign $arrival mean late
            dict lappend groups block $mean $late
            set scope top
            foreach engine $engines {
                if {[string match $engine/* $pin_name]} {
                    set scope $engine
                    break
                }
            }
            lassign {0.0 0.0} root_mean root_late
            if {[dict exists $roots $scope]} {
                lassign [dict get $roots $scope] root_mean root_late
            }
            dict lappend groups $scope [expr {$mean - $root_mean}] [expr {$late - $root_late}]
        }
        dict for {scope times} $groups {
            set means {}
            set lates {}
            foreach {mean late} $times {
                lappend means $mean
                lappend lates $late
            }
            set means [lsort -real $means]
            set root [expr {[dict exists $roots $scope] ? [lindex [dict get $roots $scope] 0] : ""}]
            dict set insertion $clock $scope [list [llength $means] [lindex $means 0] \
                [expr {[tcl::mathop::+ {*}$means] / [llength $means]}] [lindex $means end] \
                [tcl::mathfunc::max {*}$lates] $root]
        }
    }
}

# RESULT
# A readable report first, then the machine-readable result, which is renamed
# into place last, so that only a whole session leaves one.
if {$view eq "flat"} {
    set sources "$::env(TOP_NETLIST) with $::env(ENGINE_NETLIST), SPEF [expr {$top_spef eq "" ? "none" : $top_spef}] with $::env(ENGINE_SPEF) in each engine"
} else {
    set sources "$::env(TOP_NETLIST) with $::env(ENGINE_LIB), SPEF [expr {$top_spef eq "" ? "none" : $top_spef}]"
}
set report [open $checks/$name.rpt w]
puts $report "$name: [llength [get_cells -hierarchical *]] cells"
puts $report "design: $sources"
puts $report "constraints: $::env(SDC_FILE)"
puts $report "unannotated loaded nets: [llength $unannotated], partly annotated: $partial"
foreach driver [lrange $unannotated 0 19] {
    puts $report "  $driver"
}
puts $report ""
puts $report [format "%-6s %-10s %10s %12s %8s" check clock wns tns failing]
dict for {check clocks} $slack {
    dict for {clock figures} $clocks {
        lassign $figures wns tns count
        puts $report [format "%-6s %-10s %10.2f %12.2f %8d" $check $clock $wns $tns $count]
    }
}
if {[dict size $insertion]} {
    puts $report ""
    puts $report [format "%-10s %-14s %7s %8s %8s %8s %8s %8s %8s" clock scope sinks min mean max late skew pin]
    dict for {clock scopes} $insertion {
        dict for {scope figures} $scopes {
            lassign $figures count least mean most late root
            puts $report [format "%-10s %-14s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8s" $clock $scope $count \
                $least $mean $most $late [expr {$most - $least}] [expr {$root eq "" ? "-" : [format %.1f $root]}]]
        }
    }
}
close $report
foreach side {max min} {
    report_checks -path_delay $side -slack_max 0 -group_path_count 200 -endpoint_path_count 1 -format summary >> $checks/$name.rpt
}
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {net slew capacitance} >> $checks/$name.rpt
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_number {value} {
    expr {[string is double -strict $value] && abs($value) < 1e29 ? [format %.3f $value] : "null"}
}

proc json_list {items} {
    return "\[[join $items ", "]\]"
}

set peak_kb 0
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status

set json [open $checks/$name.json.new w]
puts $json "\{"
puts $json "  \"view\": [json_string $view], \"mode\": [json_string $mode], \"corner\": [json_string $corner],"
puts $json "  \"top_netlist\": [json_string $::env(TOP_NETLIST)], \"top_spef\": [json_string $top_spef],"
puts $json "  \"engines\": [json_list [lmap engine $engines {json_string $engine}]],"
puts $json "  \"cells\": [llength [get_cells -hierarchical *]],"
puts $json "  \"unannotated\": [llength $unannotated], \"partial\": $partial,"
set rows {}
dict for {check clocks} $slack {
    dict for {clock figures} $clocks {
        lassign $figures wns tns count
        lappend rows "{\"check\": [json_string $check], \"clock\": [json_string $clock], \"wns\": [json_number $wns], \"tns\": [json_number $tns], \"failing\": $count}"
    }
}
puts $json "  \"slack\": \[\n    [join $rows ",\n    "]\n  \],"
set rows {}
dict for {clock scopes} $insertion {
    dict for {scope figures} $scopes {
        lassign $figures count least mean most late root
        lappend rows "{\"clock\": [json_string $clock], \"scope\": [json_string $scope], \"sinks\": $count, \"min\": [json_number $least], \"mean\": [json_number $mean], \"max\": [json_number $most], \"late\": [json_number $late], \"pin\": [json_number $root]}"
    }
}
puts $json "  \"insertion\": \[\n    [join $rows ",\n    "]\n  \],"
set rows {}
dict for {pin_name entry} $boundary {
    set fields [list "\"pin\": [json_string $pin_name]"]
    dict for {check path} $entry {
        lassign $path value start end
        lappend fields "\"$check\": [json_list [list [json_number $value] [json_string $start] [json_string $end]]]"
    }
    lappend rows "{[join $fields ", "]}"
}
puts $json "  \"boundary\": \[\n    [join $rows ",\n    "]\n  \],"
puts $json "  \"seconds\": [expr {([clock milliseconds] - $started) / 1000}], \"peak_mb\": [expr {$peak_kb / 1024}],"
puts $json "  \"status\": \"complete\""
puts $json "\}"
close $json
file rename -force $checks/$name.json.new $checks/$name.json
puts "flat_timing: $name in [expr {([clock milliseconds] - $started) / 1000}] s, peak [expr {$peak_kb / 1024}] MB"
