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
# Port budgets
# --------------------------------------------------------------------------
# The budgets follow from the top's floorplan, as the engine's constraints
# derive them: a top pipeline register within one engine pitch of every
# registered port, and the unregistered scan ports at shares of the period.

[[timing.port]]
name      = "scan_en"
input_pct = [0.0, 60.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
input_pct = [0.0, 50.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 55.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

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
names  = ["u_fifo.storage*"]
reason = "the message FIFO is a latch array, each entry written through its own clock gate"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "a lockup latch at the entry of each engine chain, against the top's clock skew"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the engine's resets are synchronous from the top's pipeline and it has no synchronizer to bypass, so test_mode is a port of the interface that no engine cell reads"
