include = ["signoff/dmt_engine.limits.toml", "signoff/dmt_engine.feed.toml"]
design = "designs/dmt_engine.json"

[files]
synth = "build/dmt_engine/synth.v"
def = "build/dmt_engine/final.def"
gds = "build/dmt_engine/final.gds"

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
model = ["rtl/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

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
