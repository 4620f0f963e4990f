# SYNTHESIS
# Packages come first, since a package must be read before its users.
dmt_engine_RTL = $(sort $(wildcard rtl/common/*_pkg.sv rtl/engine/*_pkg.sv)) \
    $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/engine/*.sv)))
dmt_engine_SDC = constraints/dmt_engine.func.sdc
dmt_engine_SHIFT_SDC = constraints/dmt_engine.shift.sdc
dmt_engine_SYNTH_LEFS = $(SRAM_LEFS)
dmt_engine_SYNTH_LIBS = $(SRAM_LIBS)
dmt_engine_LEFS = $(SRAM_LEFS)
dmt_engine_LIBS = $(SRAM_LIBS)

# FLOORPLAN
# The die height is a whole number of the top's 10.8 um supply pitch, so that
# the top's M6 straps cross both engine rows at the same places.
dmt_engine_SETTINGS = CORE_UTILIZATION=62 CORE_ASPECT_RATIO=1.0 CORE_MARGIN=2.16 \
    HEIGHT_STEP=10.8 WIDTH_STEP=0.432 MACRO_PLACE_HALO=2.16 \
    IO_PLACER_H=M4 IO_PLACER_V=M5 SCAN_CHAINS=9

# POWER
dmt_engine_SETTINGS += PDN_STRAP_PITCH=5.4

# PLACEMENT
dmt_engine_SETTINGS += PLACE_DENSITY=0.68 TAPCELL_DISTANCE=25

# CLOCK TREE AND REPAIR
# An LVT tree keeps the mean insertion near 250 ps at the slow corner. The
# skew bound leaves the tree builder no room to spend skew on timing. The
# ring clock's tree is delayed to the main tree's mean in steps of one RVT
# buffer, about 17 ps at the slow corner. Setup is repaired to 10 ps, since
# the engine's view turns its worst inner path into the clock pin's minimum
# period: repaired to 0, that was 742.9 ps against the 740.7 ps period.
dmt_engine_SETTINGS += CTS_VT=L CTS_MAX_SKEW=50 SRAM_CLOCK_BUFFER=BUFx12f_ASAP7_75t_L \
    CLOCK_DELAY_CELL=BUFx2_ASAP7_75t_R CLOCK_DELAY_STEP=17 SETUP_MARGIN=10 HOLD_MARGIN=10

# ROUTING
# Clock trunks run on M4 and M5, at about 20 ohm/um.
dmt_engine_SETTINGS += MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 MIN_CLOCK_LAYER=M4 ROUTING_ADJUSTMENT=0.25

# TIMING ECO
# As at the top: endpoints within 2 ps of a miss are repaired after routing.
dmt_engine_TIMING_ECO_SETTINGS = TIMING_ECO_SETUP_MARGIN=2 TIMING_ECO_HOLD_MARGIN=2 \
    TIMING_ECO_DELAY_CELL=BUFx2_ASAP7_75t_R TIMING_ECO_DELAY_LIMIT=4

# EQUIVALENCE
dmt_engine_LAST_NETLIST = build/dmt_engine/final.v
