include = ["signoff/dmt_engine.limits.toml", "signoff/dmt_engine.feed.toml"]
design = "build/eco/src/designs/dmt_engine.json"

[files]
synth = "build/dmt_engine_eco/synth.v"
def = "build/dmt_engine_eco/final.def"
gds = "build/dmt_engine_eco/final.gds"

# LATE CHANGE
# The rounding quantizer goes into the signed-off layout as a functional
# patch. It adds one flop for the first bit shifted out in each lane and in
# the tail, clocked from its neighbours' leaf nets, so these flops are new
# sinks of the clock tree.
[frozen]
start = "build/dmt_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
    "u_backend.u_filter.g_lane[0].u_lane.sum[12]$_DFF_P_",
    "u_backend.u_filter.g_lane[1].u_lane.sum[12]$_DFF_P_",
    "u_backend.u_filter.g_lane[2].u_lane.sum[12]$_DFF_P_",
    "u_backend.u_filter.g_lane[3].u_lane.sum[12]$_DFF_P_",
    "u_backend.u_filter.g_lane[4].u_lane.sum[12]$_DFF_P_",
    "u_backend.u_filter.g_lane[5].u_lane.sum[12]$_DFF_P_",
    "u_backend.u_filter.g_lane[6].u_lane.sum[12]$_DFF_P_",
    "u_backend.u_filter.g_lane[7].u_lane.sum[12]$_DFF_P_",
    "u_backend.u_filter.u_tail.partial[0][12]$_DFF_P_",
]
reason = "round-to-nearest needs bit 12 of every filter sum, which truncation left without a register"

# GOALS OF THE CHANGE
# From the patch's plan on the signed-off engine: the new cones hold 515
# gates and 9 flops. Repair of the new cones on estimated wires, at the
# engine's 10 ps hold margin with scan_en free, may add hold buffers where it
# speeds their paths up; the bound allows 120 cells of repair. Every cell of
# the signed-off engine keeps its master and place, and only nets whose pins
# the patch changes may take repair buffers. Those nets, about 900 with the
# new ones, are rerouted. The router gets the other nets as fixed wiring,
# but for those with metal on M1 or M2 over a new cell, which it may move.
[[goal]]
figure = "cells_added"
max = 660.0

[[goal]]
figure = "cells_resized"
max = 0.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "nets_rerouted"
max = 1300.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dmt_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmt_engine.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_32x46"
model = ["build/eco/src/rtl/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/rtl/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "chains are stitched after the first global placement; the RTL ties scan_out low"

# PORT BUDGETS
# Derived from the top floorplan: 60% of the period outside the engine for the main-clock
# ports, and the ring and shift ports on their own slower clocks.
[[timing.port]]
name = ["sym_*", "lnk_*", "smp_*", "tail_*", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.02, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["ring_in*", "ring_out*", "scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.02, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["sym_*", "lnk_*", "smp_*", "tail_*", "ring_in*", "ring_out*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.02, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_coef_stage.done_toggle", "u_ring_node.clear_toggle", "u_ring_node.coef_toggle", "u_ring_node.table_toggle", "u_status.flags", "u_tables.done_toggle"]
reason = "request and acknowledge toggles and the sticky status flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_in_main.stage", "u_ring_reset_sync.stage"]
reason = "the ring reset into its own synchronizer and its copy in the main domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset_in_ring.stage", "u_main_reset_sync.stage", "u_ready_reset_sync.stage"]
reason = "the main reset into its own synchronizers and its copy in the ring domain"

[[crossing]]
scheme = "reset"
from = ["u_main_reset_in_ring.stage[1]", "u_ring_reset_sync.stage[1]"]
reason = "the ring domain's copies of both resets, whose product clears the ring end of every crossing and is read by the main domain's guard through three flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.table_index", "u_ring_node.table_entry", "u_ring_node.table_write"]
reason = "held by the ring node from a table request until its acknowledge, and used by the main domain only after the request toggle's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.shadow"]
reason = "the coefficient shadows, held from a coefficient request until its acknowledge, copied only after the request toggle's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tables.read_entry"]
reason = "a table read's result, held by the main domain until the next command, taken by the ring node only after the acknowledge toggle's synchronizer"

# POWER
# Steady traffic only: whole frames with the link and every stage busy
[power]
workload = "test=steady_workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
