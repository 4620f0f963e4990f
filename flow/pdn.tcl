source $::env(FLOW_DIR)/setup.tcl

read_checkpoint floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set pitch $::env(PDN_STRAP_PITCH)

switch $design {
    dmt_engine {
        # CORE GRID
        # Rails on M1 and M2 and straps on M5, which are the block's supply
        # pins. Nothing lies above M5: the top's M6 straps cross these, and
        # that is where the engine is fed.
        define_pdn_grid -name core -voltage_domains CORE -pins M5
        add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
        add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

        # The SRAMs stand in a west and an east column. Each SRAM draws 2 mW
        # through its M4 pins, so the straps over these columns are wide and
        # dense. They run the whole height and reach two pairs past the halo
        # over rows of cells, where the rails join them to the rest of the
        # grid. With one pair, the SRAM clock drivers at the rows' ends hung
        # on 2 um of bare M1 rail and dropped 5 mV on VSS. Between
        # the columns the straps are narrow and sparse. All of them end at the
        # core's edge, so that the M5 pins on the north and south edges can
        # never land on one and the router has room to lead wires off them.
        set core [[ord::get_db_block] getCoreArea]
        set core_x0 [microns [$core xMin]]
        set core_x1 [microns [$core xMax]]
        set middle [expr {($core_x0 + $core_x1) / 2}]
        set west_x1 $core_x0
        set east_x0 $core_x1
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            if {[microns [$box xMax]] < $middle} {
                set west_x1 [expr {max($west_x1, [microns [$box xMax]])}]
            } else {
                set east_x0 [expr {min($east_x0, [microns [$box xMin]])}]
            }
        }
        set reach [expr {$::env(MACRO_PLACE_HALO) + 2.88}]
        set west_x1 [expr {$west_x1 + $reach}]
        set east_x0 [expr {$east_x0 - $reach}]
        set dense 1.44
        set pairs [expr {int(($west_x1 - $core_x0) / $dense)}]
        add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 0.216 -pitch $dense \
            -offset 0.1 -number_of_straps $pairs
        set pairs [expr {int(($core_x1 - $east_x0) / $dense)}]
        add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 0.216 -pitch $dense \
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
    }
    dmt_tx {
        # CORE GRID
        # Rails on M1 and M2 in the strips and channels, joined by M7 straps to
        # an M8 and M9 mesh, whose M9 straps are the block's supply pins, fed
        # from the chip's grid above. M7 carries a pair every half pitch, so
        # that every channel and strip (8.6 um of rows at the least) has both
        # nets over its rails, and keeps 80% of its tracks for the links and
        # sample buses that cross the engines.
        define_pdn_grid -name core -voltage_domains CORE -pins M9
        add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
        add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
        add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$pitch / 4 - 0.544}] -pitch [expr {$pitch / 2}] \
            -offset 1.35 -extend_to_boundary
        add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$pitch - 1.6}] -pitch [expr {2 * $pitch}] \
            -offset 5.4 -extend_to_boundary
        add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$pitch - 1.6}] -pitch [expr {2 * $pitch}] \
            -offset 5.4 -extend_to_boundary
        add_pdn_connect -grid core -layers {M1 M2}
        add_pdn_connect -grid core -layers {M2 M7}
        add_pdn_connect -grid core -layers {M7 M8}
        # The kit's V8 spacing needs a wider cut pitch than pdngen's default.
        add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

        # ENGINES
        # M6 straps over each engine cross its M5 pins at the same places in
        # every engine, since they count from the engine's own edge. These
        # crossings are where the engine is fed, and they keep 90% of M6 free.
        # M6 stays off the strips, where it would cover rails that M7 must reach.
        define_pdn_grid -name engine -macro -cells dmt_engine -voltage_domains CORE
        add_pdn_stripe -grid engine -layer M6 -width 0.544 -spacing [expr {$pitch / 2 - 0.544}] -pitch $pitch -offset 2.7
        add_pdn_connect -grid engine -layers {M5 M6}
        # The kit's V6 spacing needs a wider cut pitch than pdngen's default.
        add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
    }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

report_stage pdn
write_db $results/pdn.odb
