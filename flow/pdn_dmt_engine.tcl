# CORE GRID
# Rails on M1 and M2 and straps on M5, which are the block's supply
# pins. Nothing lies above M5: the top's M6 straps cross these, and
# that is where the engine is fed.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The SRAMs stand in a west and an east column. Each SRAM draws 2 mW
# through its M4 pins, so the straps over these columns are wide and
# dense. Fed only where the top's M6 straps cross them, 0.504 um straps
# left the north-west SRAMs 0.52% below the supply, so they are as wide
# as the spacing rules allow at this pitch. They run the whole height
# and reach two pairs past the halo over rows of cells, where the rails
# join them to the rest of the grid. With one pair, the SRAM clock
# drivers at the rows' ends hung on 2 um of bare M1 rail and dropped
# 5 mV on VSS. Between the columns the straps are narrow and sparse.
# All of them end at the core's edge, so that the M5 pins on the north
# and south edges can never land on one and the router has room to lead
# wires off them.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set middle [expr {($core_x0 + $core_x1) / 2}]
set west_x0 $core_x1
set west_x1 $core_x0
set east_x0 $core_x1
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[microns [$box xMax]] < $middle} {
        set west_x0 [expr {min($west_x0, [microns [$box xMin]])}]
        set west_x1 [expr {max($west_x1, [microns [$box xMax]])}]
    } else {
        set east_x0 [expr {min($east_x0, [microns [$box xMin]])}]
    }
}
set reach [expr {$::env(MACRO_PLACE_HALO) + 2.88}]
set west_x1 [expr {$west_x1 + $reach}]
set east_x0 [expr {$east_x0 - $reach}]

# Where a strap covers only the end of an SRAM pin, the via's M4 pad
# takes the pin's 96 nm height over less than 481 nm, which the deck
# forbids (M4.W.3). At the RAMs' east end such a pad also stops 24 nm
# short of the signal pins the router lands on (M4.S.2). The west straps
# therefore have 0.148 um gaps and start 0.414 um into the column, so
# that every pin end of both macros lies in a gap or under most of a
# strap.
set west_pitch 1.496
set west_offset [expr {$west_x0 - $core_x0 + 0.414}]
set pairs [expr {int(ceil(($west_x1 - $core_x0 - $west_offset) / $west_pitch))}]
add_pdn_stripe -grid core -layer M5 -width 0.6 -spacing 0.148 -pitch $west_pitch \
    -offset $west_offset -number_of_straps $pairs

set dense 1.44
set pairs [expr {int(($core_x1 - $east_x0) / $dense)}]
add_pdn_stripe -grid core -layer M5 -width 0.6 -spacing 0.12 -pitch $dense \
    -offset [expr {$core_x1 - $core_x0 - $pairs * $dense + 0.1}] -number_of_straps $pairs
set first [expr {$west_x1 - $core_x0 + 1.2}]
set pairs [expr {int(($east_x0 - $west_x1 - 2.4) / $pitch) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing [expr {$pitch / 2 - 0.216}] -pitch $pitch \
    -offset $first -number_of_straps $pairs
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMS
# The core straps pass over the SRAMs and take their M4 pins.
define_pdn_grid -name sram -macro -cells {fakeram_32x46 fakeregfile_64x64} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
