include = ["signoff/dmt_tx.limits.toml", "signoff/dmt_tx.feed.toml"]
design = "build/eco/src/designs/dmt_tx.json"

[files]
synth = "build/dmt_tx/synth.v"
def = "build/dmt_tx/final.def"
gds = "build/dmt_tx_eco/final.gds"

# LATE CHANGE
# The top is reassembled with the patched engine. Its own layout and netlist
# stay exactly as signed off, since the engine keeps its outline, pins and
# port budgets, and only the engine's views and layout change. With no ECO
# of the top there is nothing for a frozen table to compare: the sign-off
# refuses a start that is the final layout itself.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dmt_tx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmt_tx.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_32x46"
model = ["build/eco/src/rtl/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "dmt_engine"
lef = "build/dmt_engine_eco/views/dmt_engine.lef"
gds = "build/dmt_engine_eco/final.gds"
lib = { slow = "build/dmt_engine_eco/views/dmt_engine_slow.lib", typical = "build/dmt_engine_eco/views/dmt_engine_typical.lib", fast = "build/dmt_engine_eco/views/dmt_engine_fast.lib" }
report = "build/signoff/dmt_engine_eco/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "chains are stitched after the first global placement; the RTL ties scan_out low"

# PORT BUDGETS

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.apply_toggle", "u_ring_node.command_toggle", "u_ring_node.main_apply_ack", "u_ring_node.main_command_ack", "u_splitter.framing_error", "u_scheduler.underrun", "u_ring_node.running_level"]
reason = "request and acknowledge toggles of the ring commands and applies, and the status levels read by the ring, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clock_reset.u_ring_reset_in_main.stage", "u_clock_reset.u_ring_reset_sync.stage"]
reason = "the ring reset into its own synchronizer and its copy in the main domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_handshake_reset_sync.stage", "u_clock_reset.u_main_reset_in_ring.stage", "u_clock_reset.u_main_reset_sync.stage", "u_local_reset.stage"]
reason = "the main reset into its synchronizers in both domains"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_main_reset_in_ring.stage[1]", "u_clock_reset.u_ring_reset_sync.stage[1]"]
reason = "the ring domain's copies of both resets, whose product clears the ring end of every crossing and is read by the main domain's guard through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command_code", "u_ring_node.command_data"]
reason = "held by the ring node from a command's request toggle until its acknowledge, and taken by the main domain only on the pulse of the toggle's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.main_wps_refused", "u_ring_node.main_snapshot", "u_splitter.wps_lo", "u_splitter.wps_hi"]
reason = "written by the main domain before a command's acknowledge toggles and held until the next command, taken by the ring node only on the pulse of the acknowledge's synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_engine_hi0.scan_in", "u_engine_lo0.scan_in"]
reason = "scan inputs, which move only in the shift mode, where one clock drives every tree; in the functional mode scan_en holds every chain"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["bs_*", "dac_*", "ring_in*", "ring_out*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# POWER
# Steady traffic only: whole rounds at the typical rate with all eight engines busy
[power]
workload = "test=steady_workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
