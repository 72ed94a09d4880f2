# rimu_engine: the engine partition's limits from the Rimu-BPD specification.
# Port budgets of the partition follow from the top's floorplan and are kept
# with the implementation, not here.

kind  = "block"
kit   = "asap7"
cells = 52000                    # twice the estimate of 26,000 cells

[limits]
# 3% at 1.25 times the sustained workload's power is 2.4% at the workload's
# own power; the engine keeps 0.4% of it and the top 2.0%.
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
# SRAM power for IR analysis, estimates of the specification
macro_mw.fakeregfile_64x64  = 1.0
macro_mw.fakeregfile_128x64 = 1.4
macro_mw.fakeram7_256x32    = 0.6

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func", "capture", "mbist"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: 46% utilization of the frozen engine at floorplan
[[goal]]
figure = "die_area_um2"
max    = 24000
