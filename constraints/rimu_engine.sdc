# ==========================================================================
# rimu_engine.sdc : engine partition timing constraints
# ==========================================================================
# Units are ps and fF.

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# RIMU_MODE selects func, shift, capture or mbist.
if {![info exists ::env(RIMU_MODE)]} {
    error "rimu_engine.sdc: RIMU_MODE is not set"
}
set mode $::env(RIMU_MODE)
if {$mode ni {func shift capture mbist}} {
    error "rimu_engine.sdc: unknown mode $mode"
}

# --------------------------------------------------------------------------
# Clock clk
# --------------------------------------------------------------------------
# Scan shift runs clk at 100 MHz; every other mode at 1.1 GHz.
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 909
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they take 10% either way.
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# --------------------------------------------------------------------------
# Test controls
# --------------------------------------------------------------------------
# test_mode is static for a whole test: high in shift and capture only.
set_case_analysis [dict get {func 0 shift 1 capture 1 mbist 0} $mode] [get_ports test_mode]

# In shift, scan_en is timed as a data input.
if {$mode ne "shift"} {
    # scan_en is low through functional and memory-test operation and
    # through the at-speed capture pulses.
    set_case_analysis 0 [get_ports scan_en]
}

# --------------------------------------------------------------------------
# Port drive and load
# --------------------------------------------------------------------------
# Every input, clk included, is driven by a repeater of the top. An output
# sees the wire up to the top's first repeater, at most 46 um of M4 or M5
# (0.19 fF/um), and that repeater's input.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# Functional port budgets
# --------------------------------------------------------------------------
# Every functional port is registered inside the engine, and the top puts a
# pipeline register at most one engine pitch from each engine pin: the
# engine's side of about 155 um and a 12 um channel, 170 um. The top's share
# of such a path at SS, LVT:
#
#   top register clock to output          90
#   170 um of M4/M5 in four repeated
#   segments, with wire resistance       200
#   5% late derate on the above           15
#   skew, top against engine registers    85
#   margin for detours round a macro      25
#   -----------------------------------------
#   input delay                          415
#
# The skew is that of a boundary path as timed, late launch against early
# capture with the common-path credit. Both derates fall on the engine's own
# tree and on the top's tree below its branch to the engines, about 660 ps
# at SS, so the skew stays over 30 ps even where the port registers of both
# levels have equal mean arrivals (56.4 ps in top run r9, 73.9 ps in the
# integration trial r11, whose mean arrivals were 8 ps apart).
#
# On the way out the top needs the same wire, its register's setup time
# (about 10) and the skew, so the output delay is also 415. The engine keeps
# 909 - 27 - 415 = 467 ps for the pin-side half of either path, which its
# boundary register uses about 100 ps of.
#
# The minimum delays are 0 so that hold at the boundary registers holds for
# a top register clocked up to the full skew allowance late.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set functional_inputs [get_ports {rst_n slot_start rep_valid rep_index* rep_data*
                                  cfg_sel cfg_we cfg_re cfg_addr* cfg_wdata*
                                  bist_mode bist_we bist_re bist_waddr* bist_raddr*
                                  bist_wdata bist_rexp bist_clear stream_go}]
set functional_outputs [get_ports {res_valid res_ok res_weight* res_unsat*
                                   cand_valid cand_last cand_data*}]

set_input_delay  {*}$outside -max 415 $functional_inputs
set_input_delay  {*}$outside -min 0   $functional_inputs
set_output_delay {*}$outside -max 415 $functional_outputs
set_output_delay {*}$outside -min 0   $functional_outputs

# --------------------------------------------------------------------------
# Scan port budgets
# --------------------------------------------------------------------------
# The scan ports are not registered at the engine boundary, and their
# budgets are shares of the period, so that the same paths are timed in
# every mode without an exception. In shift (10 ns) the top's scan ports
# take 4.5 ns. scan_en then crosses the top in a buffered tree of up to
# 1.5 ns, so it reaches the engine at 60% of the period. A chain enters from
# the last flop of a top segment, which needs no more than half the period.
# A chain leaves towards the top's scan_out ports, which need 4.5 ns plus
# 1 ns of wire across the die, or 55%. At the core clock the same shares
# leave the engine at least 382 ps from its scan pins to the first and last
# flops of its chains.
set_input_delay  {*}$outside -max [expr {0.60 * $period}] [get_ports scan_en]
set_input_delay  {*}$outside -max [expr {0.50 * $period}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max [expr {0.55 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
