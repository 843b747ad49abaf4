# Top-level sign-off

include = "signoff/rxe_top.limits.toml"
design = "design.json"

[files]
synth = "build/rxe_top/synth.v"
def = "build/rxe_top/final.def"
gds = "build/rxe_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rxe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_top.shift.sdc"]

# Hardened partition
[[macro]]
name = "rxe_engine"
lef = "build/rxe_engine/views/rxe_engine.lef"
gds = "build/rxe_engine/final.gds"
lib = { slow = "build/rxe_engine/views/rxe_engine_SS.lib", typical = "build/rxe_engine/views/rxe_engine_TT.lib", fast = "build/rxe_engine/views/rxe_engine_FF.lib" }

# Memories inside the partition
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
