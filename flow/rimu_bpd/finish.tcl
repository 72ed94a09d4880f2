# ==========================================================================
#  finish.tcl : top final database, DEF and netlist
# ==========================================================================

source flow/rimu_bpd/setup.tcl
flow::load_scenes 5_eco $timing_modes

# --------------------------------------------------------------------------
#  Checks
# --------------------------------------------------------------------------
check_placement -verbose
check_constrained
check_engines
flow::check_supplies $supply_nets

# --------------------------------------------------------------------------
#  Final views of the layout
# --------------------------------------------------------------------------
# Sign-off reads the DEF, and extracts its own parasitics. The netlist
# leaves out the fill and tap cells, which have no logic.
flow::save_stage 6_final
write_def $::env(BUILD_DIR)/6_final.def
write_verilog -remove_cells [list {*}$fill_cells $tap_master] $::env(BUILD_DIR)/6_final.v

# --------------------------------------------------------------------------
#  Extracted timing
# --------------------------------------------------------------------------
# The extraction drops the router's patches from the database, so it comes
# after the files above are written.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
flow::report_stage 6_final
flow::report_scenes 6_final
report_engine_clocks 6_final
