# ==========================================================================
# rimu_bpd.sdc : Rimu-BPD top constraints for every mode
# ==========================================================================
# Units are ps and fF. RIMU_MODE selects func, shift, capture or mbist.

if {![info exists ::env(RIMU_MODE)]} {
    error "rimu_bpd.sdc: RIMU_MODE is not set"
}
set mode $::env(RIMU_MODE)
if {$mode ni {func shift capture mbist}} {
    error "rimu_bpd.sdc: unknown mode $mode"
}

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# Core clock
set clk_period [dict get {func 909 shift 10000 capture 909 mbist 909} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test clock
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 27 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models have a typical view only, so they get 10% where loaded.
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late  1.10 -cell_delay $cells
    }
}

# --------------------------------------------------------------------------
# Test mode
# --------------------------------------------------------------------------

# test_mode is static for a whole test: high in shift and capture only.
set_case_analysis [dict get {func 0 shift 1 capture 1 mbist 0} $mode] [get_ports test_mode]

# scan_en is high only while chains shift. Capture is timed launch on capture.
set_case_analysis [dict get {func 0 shift 1 capture 0 mbist 0} $mode] [get_ports scan_en]

# --------------------------------------------------------------------------
# Port drive and load
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set tap_outside  [at_mean_arrival tck]

# --------------------------------------------------------------------------
# Syndrome window, west edge (clk)
# --------------------------------------------------------------------------

set syndrome_inputs [get_ports {syn_valid syn_data[*] syn_last}]
set_input_delay  {*}$core_outside -max 410 $syndrome_inputs
set_input_delay  {*}$core_outside -min 0   $syndrome_inputs
set_output_delay {*}$core_outside -max 410 [get_ports syn_ready]
set_output_delay {*}$core_outside -min 0   [get_ports syn_ready]

# --------------------------------------------------------------------------
# Corrections, east edge (clk)
# --------------------------------------------------------------------------

set correction_outputs [get_ports {corr_valid corr_data[*] corr_last corr_ok}]
set_output_delay {*}$core_outside -max 365 $correction_outputs
set_output_delay {*}$core_outside -min 0   $correction_outputs

# --------------------------------------------------------------------------
# Configuration ring, south edge (ring_clk)
# --------------------------------------------------------------------------

set_input_delay  {*}$ring_outside -max 4500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# --------------------------------------------------------------------------
# TAP, south edge (tck)
# --------------------------------------------------------------------------

set_input_delay  {*}$tap_outside -max 18000 [get_ports {tms tdi}]
set_input_delay  {*}$tap_outside -min 0     [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 18000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0     [get_ports tdo]

# --------------------------------------------------------------------------
# Scan, south edge (clk)
# --------------------------------------------------------------------------

# Outside shift the tester neither drives nor strobes the scan ports at
# speed. There they keep a nominal outside budget of 5% of the period, so
# that their paths and hold checks stay timed.
set scan_budget [expr {$mode eq "shift" ? 4500 : 0.05 * $clk_period}]
set_input_delay  {*}$core_outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_outside -min 0            [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0            [get_ports {scan_out[*]}]

# --------------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------------

# Core reset: asserted at the pin, released through the core synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# Core reset release is synchronized, so hold at the first stage is moot.
set_false_path -hold -from [get_ports rst_n]

# Ring reset: asserted at the pin, released through the ring synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_ports ring_rst_n]
# Ring reset release is synchronized, so hold at the first stage is moot.
set_false_path -hold -from [get_ports ring_rst_n]

# TAP reset: asserted and released at the pin, asynchronous to tck.
set_max_delay 909 -ignore_clock_latency -from [get_ports trst_n]
# The TAP reset has no timed relation to tck, so a hold check against it
# does not apply.
set_false_path -hold -from [get_ports trst_n]

# --------------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------------

# In shift the tester drives clk and ring_clk from one 100 MHz source in
# phase, so they are timed as one domain and lockup latches join their
# chains. In every other mode the three clocks are asynchronous.
if {$mode ne "shift"} {
    # Ring request and its held data into the core, through synchronizers.
    set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    # Synchronized ring request, so hold at the first stage is moot.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    # Core acknowledge and its held read data back to the ring node.
    set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    # Synchronized acknowledge, so hold at the first stage is moot.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# TAP start, program and scan setup into the core, through synchronizers
# or held static while they are read.
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Synchronized or static TAP data, so hold at the first stage is moot.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST busy, done and fail bits back to the TAP, synchronized or held.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Synchronized or held BIST status, so hold at the first stage is moot.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
