# CORE GRID
# Rails on M1 and M2, M5 straps over the strips and channels, and M6 to M9
# over the whole block, with the M9 straps as the block's supply pins. Each
# via stack joins two neighbouring metals, except the rails' M2-to-M5
# stacks, which the engine's grid uses as well. The M5 straps stop at the
# engines, whose own M5 pins the M6 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps take the rails every 2.7 um, alternating VDD and VSS, as in
# the engine. At 10.8 um a net, a rail at the west strip's east end hung
# 10 um off its strap, with the clock tree's root buffers on it, and
# dropped 11 mV with the top's cells alone.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing [expr {$pitch / 4 - 0.216}] -pitch [expr {$pitch / 2}] \
    -offset 2.7

# The IR check draws each engine's current from the middle row of its M5
# pins, where silicon draws it all along them. So the M6 straps run as close
# VDD and VSS pairs, and one pair is centred on that row in both engine rows,
# which keeps the check's figure to the top's own drop. The M6 pairs repeat
# every 6 um, which divides the 162 um between the rows but not the 75.6 um
# from an engine's middle to its edge, so that no pair lies over the engines'
# pins. From there M7 and M9 carry every engine's current up and down to the
# chip's feed rows, and M8 spreads it between them, so all three are dense:
# M7 keeps about half its tracks, and M8 and M9 carry no signals and are as
# wide as their 1 um spacing allows. M7 and M8 stop at the core's edge, so
# that only M9 reaches the die's edge as the block's pins.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.152 -pitch 6.0 -offset 2.052
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$pitch / 8 - 0.544}] -pitch [expr {$pitch / 4}] \
    -offset 0.675
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch [expr {$pitch / 2}] -offset [expr {$pitch - 1.32}]
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch [expr {$pitch / 2}] -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's V6 and V8 spacing need wider cut pitches than pdngen's default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ENGINES
# The core's M6 pairs cross every engine's M5 pins at the same places,
# which are the engine's feed points.
define_pdn_grid -name engine -macro -cells dmt_engine -voltage_domains CORE
add_pdn_connect -grid engine -layers {M5 M6}
