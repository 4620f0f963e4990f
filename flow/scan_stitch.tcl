set block [ord::get_db_block]

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# The clock port that reaches a register: back through clock gates and
# through any other logic, such as the top's clock muxes, up to the ports.
proc clock_port {inst} {
    set todo [list [[$inst findITerm CLK] getNet]]
    set seen {}
    set ports {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set clock [$driver findITerm CLK]
            if {$clock ne "NULL"} {
                if {[string match ICG* [[$driver getMaster] getName]]} {
                    lappend todo [$clock getNet]
                }
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend todo [$input getNet]
                }
            }
        }
    }
    foreach name {clk ring_clk} {
        if {$name in $ports} {
            return $name
        }
    }
    return ""
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The clock gate whose branch a register hangs on, or "" on the free tree.
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# A band's flops, one clock gate's branch after another from west to east.
# Within a branch the chain snakes through stripes of SCAN_STRIPE um from
# south to north, so that neighbours on the chain share a leaf of the tree.
# The direction turns at every stripe that holds flops, since a branch can
# leave stripes empty. Each step from a stripe into one that runs the same way
# crosses the branch back, and its length goes into the list named by returns.
proc gate_order {flops returns} {
    upvar $returns jumps
    set stripe [dbu $::env(SCAN_STRIPE)]
    set bottom [lindex [lsort -integer -index 2 $flops] 0 2]
    set branches {}
    foreach flop $flops {
        dict lappend branches [clock_gate [lindex $flop 0]] $flop
    }
    set middles {}
    dict for {gate members} $branches {
        set x [tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]]
        lappend middles [list $gate [expr {$x / [llength $members]}]]
    }
    set order {}
    foreach middle [lsort -real -index 1 $middles] {
        set rows {}
        foreach flop [dict get $branches [lindex $middle 0]] {
            lassign $flop inst x y
            dict lappend rows [expr {($y - $bottom) / $stripe}] [list $inst $x]
        }
        set last ""
        set direction -decreasing
        foreach row [lsort -integer [dict keys $rows]] {
            set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
            set members [lsort -integer $direction -index 1 [dict get $rows $row]]
            if {$direction eq $last} {
                lappend jumps [distance [lindex $order end] [lindex $members 0 0]]
            }
            set last $direction
            foreach flop $members {
                lappend order [lindex $flop 0]
            }
        }
    }
    return $order
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Manhattan distance between two cells' centres, in dbu.
proc distance {from to} {
    lassign [location $from] x0 y0
    lassign [location $to] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# DOMAINS
set domains {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        dict set domains $inst [clock_port $inst]
    }
}

# SYNCHRONIZERS
# Every instance of the two-flop synchronizer (dmt_sync) is named u_*_sync and
# keeps its flops in one register, stage, a word a stage; the database escapes
# the brackets of their names. A first stage may be metastable, so on a chain
# it must drive its own second stage and nothing else: each bit's stages go on
# the chain together and in order, placed where the first stage is. The reset
# synchronizers match the name too, but their flops have no scan twin and are
# not in the domains.
set synchronizers {}
dict for {inst port} $domains {
    if {[regexp {^((?:.*\.)?u_\w+_sync)\.stage\\?\[(\d+)\\?\]((?:\\?\[\d+\\?\])?)(?:\$.*)?$} [$inst getName] -> wrapper stage bit]} {
        dict set synchronizers $wrapper$bit $stage $inst
    }
}
set later_stages {}
set followers {}
dict for {name stages} $synchronizers {
    set indexes [lsort -integer [dict keys $stages]]
    if {[llength $indexes] < 2 || [lindex $indexes 0] != 0 || [lindex $indexes end] != [llength $indexes] - 1} {
        error "scan_stitch: $name has scan flops in stages $indexes"
    }
    set first [dict get $stages 0]
    set rest [lmap stage [lrange $indexes 1 end] {dict get $stages $stage}]
    foreach inst $rest {
        if {[dict get $domains $inst] ne [dict get $domains $first]} {
            error "scan_stitch: $name has stages on two clocks"
        }
        dict set later_stages $inst 1
    }
    dict set followers $first $rest
}
if {![dict size $followers]} {
    error "scan_stitch: no synchronizer among the scan flops"
}
puts "scan_stitch: [dict size $followers] synchronizer bits, [expr {[dict size $followers] + [dict size $later_stages]}] flops"

# CHAINS
# Each clock's flops are cut into bands of equal count from south to north, one
# band a chain, and each chain runs west to east through its band, or with
# SCAN_STRIPE set, through its clock gates' branches in turn. The chain list
# gives, for each scan port index, the clock port that drives its flops.
set chains {}
switch $design {
    dmt_engine {
        for {set index 0} {$index < $::env(SCAN_CHAINS) - 1} {incr index} {
            lappend chains $index clk
        }
        lappend chains [expr {$::env(SCAN_CHAINS) - 1}] ring_clk
    }
    dmt_tx {
        # Each engine row carries the engine's nine chains from lo0 or hi0 in
        # the west to lo3 or hi3 in the east, joined in the RTL; here the last
        # engine's scan outputs reach the row's scan pins. The top's own flops
        # take four main chains and one ring chain.
        foreach {row first} {lo 0 hi 9} {
            set last [$block findInst u_engine_${row}3]
            for {set bit 0} {$bit < 9} {incr bit} {
                set bterm [$block findBTerm "scan_out\[[expr {$first + $bit}]\]"]
                if {[$bterm getNet] ne "NULL"} {
                    $bterm disconnect
                }
                set pin [$last findITerm "scan_out\[$bit\]"]
                if {[$pin getNet] eq "NULL"} {
                    $pin connect [odb::dbNet_create $block "u_engine_${row}3_scan_out_$bit"]
                }
                $bterm connect [$pin getNet]
            }
        }
        foreach index {18 19 20 21} {
            lappend chains $index clk
        }
        lappend chains 22 ring_clk
    }
    default {
        error "scan_stitch: no chains for $design"
    }
}

set stitched 0
set total_wire 0
set total_returns {}
foreach clock [lsort -unique [dict values $chains]] {
    set flops {}
    dict for {inst port} $domains {
        if {$port eq $clock && ![dict exists $later_stages $inst]} {
            lappend flops [list $inst {*}[location $inst]]
        }
    }
    set indexes {}
    dict for {index port} $chains {
        if {$port eq $clock} {
            lappend indexes $index
        }
    }
    set flops [lsort -integer -index 2 $flops]
    set count [llength $flops]
    set bands [llength $indexes]
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $count / $bands}]
        set last [expr {($band + 1) * $count / $bands - 1}]
        set returns {}
        if {[info exists ::env(SCAN_STRIPE)]} {
            set order [gate_order [lrange $flops $first $last] returns]
        } else {
            set order [lmap flop [lsort -integer -index 1 [lrange $flops $first $last]] {lindex $flop 0}]
        }
        set index [lindex $indexes $band]
        set chain {}
        foreach inst $order {
            lappend chain $inst
            if {[dict exists $followers $inst]} {
                lappend chain {*}[dict get $followers $inst]
            }
        }

        # For a trial of the guard only, never set by the flow: SCAN_GUARD_TRIAL
        # names a chain whose first synchronizer gets its first two stages swapped.
        if {[info exists ::env(SCAN_GUARD_TRIAL)] && $::env(SCAN_GUARD_TRIAL) == $index} {
            foreach inst $chain {
                if {[dict exists $followers $inst]} {
                    set position [lsearch -exact $chain $inst]
                    set chain [lreplace $chain $position [expr {$position + 1}] \
                        [lindex $chain [expr {$position + 1}]] $inst]
                    puts "scan_stitch: trial on chain $index, [$inst getName] after its second stage"
                    break
                }
            }
        }

        # SYNCHRONIZER GUARD
        # Each first stage must be followed by the rest of its stages in order.
        set position 0
        foreach inst $chain {
            if {[dict exists $followers $inst]} {
                set stages [list $inst {*}[dict get $followers $inst]]
                set found [lrange $chain $position [expr {$position + [llength $stages] - 1}]]
                if {$found ne $stages} {
                    set next [lindex $chain [expr {$position + 1}]]
                    set load [expr {$next eq "" ? "scan_out\[$index\]" : [$next getName]}]
                    error "scan_stitch: chain $index: first stage [$inst getName] drives $load, not its own stages in order"
                }
            }
            incr position
        }

        set previous [port_net "scan_in\[$index\]"]
        foreach inst $chain {
            set shift_in [$inst findITerm SI]
            $shift_in disconnect
            $shift_in connect $previous
            set previous [output_net $inst]
        }

        # The RTL ties each scan output low; the chain's last flop drives it now.
        set bterm [$block findBTerm "scan_out\[$index\]"]
        if {[$bterm getNet] ne "NULL"} {
            $bterm disconnect
        }
        $bterm connect $previous

        # Chain wire, from each flop to the next
        set wire 0
        foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
            incr wire [distance $from $to]
        }
        set back [tcl::mathop::+ 0 {*}$returns]
        puts [format "scan_stitch: chain %d on %s, %d flops, %.1f um flop to flop, %d returns of %.1f um" \
            $index $clock [llength $chain] [microns $wire] [llength $returns] [microns $back]]
        incr stitched [llength $chain]
        incr total_wire $wire
        lappend total_returns {*}$returns
    }
}
puts [format "scan_stitch: %d flops, %.1f um flop to flop, %d returns of %.1f um" $stitched \
    [microns $total_wire] [llength $total_returns] [microns [tcl::mathop::+ 0 {*}$total_returns]]]

# The buffers and tie cells that drove the scan outputs are left unread.
proc sweep_unread {} {
    set removed 0
    foreach inst [$::block getInsts] {
        if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {TIE*} [[$inst getMaster] getName]]} {
            continue
        }
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        set read 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set read 1
            }
        }
        if {!$read} {
            foreach iterm $outputs {
                if {[$iterm getNet] ne "NULL"} {
                    odb::dbNet_destroy [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}
while {[sweep_unread]} {}

set loose [expr {[dict size $domains] - $stitched}]
if {$loose} {
    error "scan_stitch: $loose scan flops are on no chain"
}
