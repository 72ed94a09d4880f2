# rimu_bpd: the top level's limits from the Rimu-BPD specification.

kind  = "block"
kit   = "asap7"
cells = 28000                    # twice the top's own estimate of 14,000 cells

[limits]
# 3% at 1.25 times the sustained workload's power is 2.4% at the workload's
# own power; the top keeps 2.0% of it and each engine 0.4%.
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.909             # crossings and asynchronous inputs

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

# Ring clock
[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "shift", "capture", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Test clock
[[timing.clock]]
name           = "tck"
modes          = ["func", "shift", "capture", "mbist"]
period_ns      = 40.0
uncertainty_ns = [0.008, 0.027]

# Syndrome window, west edge
[[timing.port]]
name      = "syn_*"
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Corrections, east edge
[[timing.port]]
name      = "corr_*"
modes     = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 0.365]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Configuration ring, south edge
[[timing.port]]
name      = "ring_in_*"
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ring_out_*"
modes     = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan, south edge
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# TAP, south edge
[[timing.port]]
name      = "tms"
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 18.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "tdi"
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 18.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "tdo"
modes     = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 18.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Outline at RTL freeze: 2:1, eight engine outlines with channels and spine
# of at most 12 um
[[goal]]
figure = "die_area_um2"
max    = 247500

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_window_interval_cycles"
max    = 2200

[[goal]]
figure = "bench_max_decode_latency_cycles"
max    = 2300

[[goal]]
figure = "bench_max_iteration_cycles"
max    = 160

[[goal]]
figure = "bench_max_mbist_cycles"
max    = 6000
