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
