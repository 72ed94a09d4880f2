# ==========================================================================
# rimu_engine.toml : sign-off configuration of the engine partition
# ==========================================================================

include = "signoff/rimu_engine.limits.toml"
design  = "designs/rimu_engine.json"

[files]
synth = "build/rimu_engine/1_synth.v"
def   = "build/rimu_engine/6_final.def"
gds   = "build/rimu_engine/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rimu_engine.sdc"]
vars = { RIMU_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/rimu_engine.sdc"]
vars = { RIMU_MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/rimu_engine.sdc"]
vars = { RIMU_MODE = "capture" }

[[mode]]
name = "mbist"
sdc  = ["constraints/rimu_engine.sdc"]
vars = { RIMU_MODE = "mbist" }

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# --------------------------------------------------------------------------
# Test logic added after synthesis
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the engine's three chains and their entry lockup latches are stitched by placement after synthesis"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "a lockup latch at the entry of each engine chain, against the top's clock skew"
