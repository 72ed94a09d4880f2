# ==========================================================================
# rimu_bpd.toml : sign-off configuration of the Rimu-BPD top
# ==========================================================================

include  = ["signoff/rimu_bpd.limits.toml", "signoff/rimu_bpd_bumps.toml"]
design   = "designs/rimu_bpd.json"
patience = 3

# The engine's views come from its routed layout. An early run may point
# them at the views written from the placed engine (-D engine_views=...).
[vars]
engine_views = "build/rimu_engine/views"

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
# Power
# --------------------------------------------------------------------------
# The workload's run gives the activity for power and static drop. It runs
# the ring and TAP clocks at their nominal 10 and 40 ns, as the modes sign
# them off, so its configuration takes longer than the bench's own watchdog
# allows. The window is the sustained decoding that the bench reports.

[power]
workload = "test=workload +ring_ns=10 +tck_ns=40 +watchdog_cycles=600000"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# Outside shift the tester neither drives nor strobes the scan ports at
# speed, and the constraints give them a nominal 5% of the period. Clocks,
# resets and test_mode have a driver and load only.

[[timing.port]]
name       = "scan_*"
modes      = ["func", "capture", "mbist"]
input_pct  = [0.0, 5.0]
output_pct = [0.0, 5.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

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
lef  = "$engine_views/rimu_engine.lef"
gds  = "build/rimu_engine/6_final.gds"
lib  = { slow = "$engine_views/rimu_engine_slow.lib", typical = "$engine_views/rimu_engine_typical.lib", fast = "$engine_views/rimu_engine_fast.lib" }

# --------------------------------------------------------------------------
# Test logic added after synthesis
# --------------------------------------------------------------------------

# An engine's scan_in reaches only the scan inputs of its own flops, which
# scan_en low deselects, and the engine's own comparison holds scan_en low
# too. Behind the stitched segments it carries functional values, so the
# functional comparison holds it at 0 in both designs.
[[inserted]]
hold   = { scan_en = 0, "u_engine_*/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan segments and lockup latches are stitched by placement after synthesis, so each engine's scan_in is driven by a segment's lockup latch where the RTL has the scan_in port or the chain before"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latches where a scan segment changes clock domain or enters an engine"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "mbist"]
reason = "the core and ring resets are asserted at their pins and released through their own two-flop synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the core and ring resets straight from their pins"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
modes  = ["func", "mbist"]
reason = "the TAP reset is asserted at its pin and released synchronously to tck, as the interface specification, section 1, requires"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the TAP reset synchronizer as it does the core and ring ones, so the tester drives the TAP reset straight from its pin"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req", "u_config_master.ring_ack", "u_config_master.core_ready",
          "u_tap.start_req", "u_mbist.start_ack", "u_mbist.busy", "u_mbist.done", "u_mbist.refused"]
reason = "the ring request and its acknowledge form a four-phase handshake, as do the TAP's BIST start and its acknowledge, and core ready and the BIST status are levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata"]
to     = ["u_config_master.write", "u_config_master.addr", "u_config_master.wdata"]
reason = "the ring node holds the request while req is high, and the core takes it only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_config_master.read_value"]
to     = ["u_ring_node.read_buffer"]
reason = "the core holds the read data while it acknowledges, and the ring node takes it only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.program_word", "u_tap.use_program"]
to     = ["u_mbist.program_copy"]
reason = "the TAP holds the March program while its start request is high, and the BIST copies it only on the synchronized start"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail", "u_mbist.fail_any", "u_mbist.run_cycles"]
to     = ["u_tap.dr"]
reason = "the BIST results are still from DONE until the next START is taken, a core reset included, and the TAP captures them only while its synchronized DONE is set and no start is pending"
