set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

proc drop_if_unread {net} {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
        odb::dbInst_destroy $driver
    }
}

# FLOPS
# Each plain flop becomes its scan twin under the same name. SI stays open
# until the chains are stitched by location after global placement, and SE
# takes scan_en. Flops with an asynchronous reset (the reset synchronizers)
# have no twin and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# CLOCK GATES
# Gates that synthesis added have their test enable tied low; in shift mode
# they must be open, as the wrapper's gates are.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    if {$net eq "NULL" || ![string match TIELO* [driver_master $net]]} {
        error "scan_swap: [$inst getName]/SE is neither scan_en nor tied low"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    drop_if_unread $net
    incr gates
}
puts "scan_swap: $swapped flops swapped, $gates clock gates joined to scan_en"
