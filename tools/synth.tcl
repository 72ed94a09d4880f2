# ==========================================================================
# synth.tcl : gatesyn synthesis of one block
# ==========================================================================

set top      $::env(DESIGN)
set reports  $::env(REPORT_DIR)
set netlist  $::env(NETLIST)

set_thread_count $::env(THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# Standard cells come first because the first library sets the time unit
# (ps); the macros' own libraries are in ns.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

read_lef $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS)
flow_source $::env(RC_FILE)

# --------------------------------------------------------------------------
# Registers and hierarchy
# --------------------------------------------------------------------------
# Every register of the RTL keeps its own flop, named as in the source and
# storing the source's value, so that the sign-off register check and the
# equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_keep_hierarchy -none

# --------------------------------------------------------------------------
# Design and constraints
# --------------------------------------------------------------------------
set include_args {}
foreach dir $::env(RTL_INCLUDE) {
    lappend include_args -include $dir
}
read_rtl -top $top {*}$include_args {*}$::env(RTL_FILES)

# The constraints source the sign-off helper for port budgets.
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT)

report_results                > $reports/synth_results.txt
report_cell_usage -flat       > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 -format end > $reports/synth_endpoints.txt
report_checks -path_count 5   > $reports/synth_paths.txt
report_self_check             > $reports/synth_self_check.txt

write_netlist $netlist
