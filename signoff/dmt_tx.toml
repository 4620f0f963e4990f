include = "signoff/dmt_tx.limits.toml"
design = "designs/dmt_tx.json"

[files]
synth = "build/dmt_tx/synth.v"
def = "build/dmt_tx/final.def"
gds = "build/dmt_tx/final.gds"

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
model = ["rtl/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "dmt_engine"
lef = "build/dmt_engine/views/dmt_engine.lef"
gds = "build/dmt_engine/final.gds"
lib = { slow = "build/dmt_engine/views/dmt_engine_slow.lib", typical = "build/dmt_engine/views/dmt_engine_typical.lib", fast = "build/dmt_engine/views/dmt_engine_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "chains are stitched after the first global placement; the RTL ties scan_out low"

# PORT BUDGETS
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
