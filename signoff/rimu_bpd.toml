# ==========================================================================
# rimu_bpd.toml : sign-off configuration of the Rimu-BPD top
# ==========================================================================

include  = "signoff/rimu_bpd.limits.toml"
design   = "designs/rimu_bpd.json"
patience = 3

[files]
synth = "build/rimu_bpd/1_synth.v"
def   = "build/rimu_bpd/6_final.def"
gds   = "build/rimu_bpd/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rimu_bpd.sdc"]
vars = { RIMU_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/rimu_bpd.sdc"]
vars = { RIMU_MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/rimu_bpd.sdc"]
vars = { RIMU_MODE = "capture" }

[[mode]]
name = "mbist"
sdc  = ["constraints/rimu_bpd.sdc"]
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

# The engine partition, placed eight times
[[macro]]
name = "rimu_engine"
lef  = "build/rimu_engine/rimu_engine.lef"
gds  = "build/rimu_engine/6_final.gds"
lib  = { slow = "build/rimu_engine/rimu_engine_slow.lib", typical = "build/rimu_engine/rimu_engine_typical.lib", fast = "build/rimu_engine/rimu_engine_fast.lib" }

# --------------------------------------------------------------------------
# Test logic added after synthesis
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan segments and lockup latches are stitched by placement after synthesis"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latches where a scan segment changes clock domain or enters an engine"
