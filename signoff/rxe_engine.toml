# Engine partition sign-off

include = "signoff/rxe_engine.limits.toml"
design = "designs/rxe_engine.json"

[files]
synth = "build/rxe_engine/synth.v"
def = "build/rxe_engine/final.def"
gds = "build/rxe_engine/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rxe_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_engine.shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Port budgets of the partition, derived in the specification
[[timing.port]]
name = ["in_*", "rec_*", "engine_id*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["in_*", "rec_*", "engine_id*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
