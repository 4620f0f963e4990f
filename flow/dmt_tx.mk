# SYNTHESIS
# The engine is a hardened block: a black box in synthesis, placed from its views.
dmt_tx_RTL = $(sort $(wildcard rtl/common/*_pkg.sv rtl/engine/*_pkg.sv rtl/top/*_pkg.sv)) \
    $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/engine/*.sv rtl/top/*.sv)))
dmt_tx_SDC = constraints/dmt_tx.func.sdc
dmt_tx_SHIFT_SDC = constraints/dmt_tx.shift.sdc
dmt_tx_BLACKBOX = dmt_engine
dmt_tx_SYNTH_LEFS =
dmt_tx_SYNTH_LIBS =
dmt_tx_LEFS = build/dmt_engine/views/dmt_engine.lef
dmt_tx_LIBS = build/dmt_engine/views/dmt_engine_slow.lib
# The fast corner must get the engine's fast view. With the slow view there,
# the engine's clock to output read about 150 ps late, and hold at the
# overlap-add was never repaired.
dmt_tx_FAST_LIBS = build/dmt_engine/views/dmt_engine_fast.lib
dmt_tx_FLOORPLAN_INPUTS = $(dmt_tx_LEFS) $(dmt_tx_LIBS) $(dmt_tx_FAST_LIBS)
dmt_tx_GDS = build/dmt_engine/final.gds

# FLOORPLAN
# Edge strips start at the plan's widths and grow to hold their logic at the
# starting utilization; channels between engines are one supply pitch wide.
dmt_tx_SETTINGS = CORE_UTILIZATION=62 CORE_MARGIN=2.16 CHANNEL=10.8 \
    STRIP_NORTH=16 STRIP_SOUTH=12 STRIP_WEST=22 STRIP_EAST=12 MACRO_PLACE_HALO=1.08 \
    IO_PLACER_H=M4 IO_PLACER_V=M5 SCAN_CHAINS=23

# POWER
dmt_tx_SETTINGS += PDN_STRAP_PITCH=10.8

# PLACEMENT
# Each clock gate is placed among its registers. The chains are stitched one
# gated branch at a time, in stripes 16 rows (4.32 um) tall, so that
# neighbours on a chain share the end of the tree.
dmt_tx_SETTINGS += PLACE_DENSITY=0.68 TAPCELL_DISTANCE=25 PLACE_SETUP_MARGIN=25 \
    CLOCK_GATE_PLACEMENT=1 SCAN_STRIPE=4.32

# CLOCK TREE AND REPAIR
# The tree balances the top's registers against the engines' own insertion,
# which their views give as the clock pin's tree path. The farthest engine
# pin lies about 590 um from the clock port, so the tree is built in SLVT: in
# LVT the pins were clocked at about 380 ps and the top's registers at 640,
# next to the block's 650 ps cap. The ring clock's tree is delayed to the main
# tree's mean as in the engine, and each engine's ring_clk pin to its clk pin.
# The clock ports meet the clock muxes through a buffer at the pin. Setup is
# repaired to 10 ps: repaired to 0, one splitter path whose two registers sit
# on gated branches 100 ps apart came out of routing 3.7 ps short. Hold is
# repaired to 10 ps on the estimated wires of the tree and global route, and
# what the extracted wires leave under 2 ps is mended after routing. A clock
# gate's branch that comes early against the free registers is delayed at
# the gate.
dmt_tx_SETTINGS += CTS_VT=SL CTS_MAX_SKEW=50 SRAM_CLOCK_BUFFER=BUFx12f_ASAP7_75t_L \
    CLOCK_PORT_BUFFER=BUFx12f_ASAP7_75t_SL CLOCK_DELAY_CELL=BUFx2_ASAP7_75t_R CLOCK_DELAY_STEP=17 \
    SETUP_MARGIN=10 HOLD_MARGIN=10 CLOCK_GATE_BALANCE=1

# Skew allowed between each engine's clk and ring_clk pins in the shift mode,
# at either corner (integration notes, Clocks and resets). The ring_clk pins
# are delayed in steps of one SLVT buffer, about 16 ps at the slow corner,
# finer than the ring tree's.
dmt_tx_SETTINGS += ENGINE_PIN_SKEW=80 ENGINE_RING_DELAY_CELL=BUFx2_ASAP7_75t_SL ENGINE_RING_DELAY_STEP=16

# ROUTING
dmt_tx_SETTINGS += MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLOCK_LAYER=M4 ROUTING_ADJUSTMENT=0.25

# TIMING ECO
# Endpoints within 2 ps of a miss on the sign-off's extraction are repaired
# after routing, since the new wires are timed there before their extraction.
# Hold takes up to four BUFx2 delay cells an endpoint, about 12 ps each at FF.
dmt_tx_TIMING_ECO_SETTINGS = TIMING_ECO_SETUP_MARGIN=2 TIMING_ECO_HOLD_MARGIN=2 \
    TIMING_ECO_DELAY_CELL=BUFx2_ASAP7_75t_R TIMING_ECO_DELAY_LIMIT=4

# EQUIVALENCE
dmt_tx_LAST_NETLIST = build/dmt_tx/final.v
