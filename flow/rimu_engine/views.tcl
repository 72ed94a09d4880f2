# ==========================================================================
# views.tcl : engine abstract, timing model and SPEF of one corner
# ==========================================================================

source flow/rimu_engine/setup.tcl

# One corner a session: with several loaded, every model would take the
# slow corner's clock to output.
set corner $::env(CORNER)
set views  $::env(VIEWS_DIR)

flow::read_kit
read_db $::env(BUILD_DIR)/6_final.odb

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/rimu_engine_$corner.spef
read_spef $views/rimu_engine_$corner.spef

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# The models' constraints leave out set_driving_cell, which would count the
# slow library's driver into every arc of every corner. The port budgets
# count from the mean clock arrival of the routed tree.
set ::clock_tree_built 1
set ::env(RIMU_MODE) func
flow::read_constraints $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The output loads that the constraints set are timed right only once the
# parasitics are read again behind them.
read_spef $views/rimu_engine_$corner.spef

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
# The abstract blocks every layer that the engine uses over its whole area,
# so the top's straps and wires stay off M1 to M6 above it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rimu_engine.lef
}
write_timing_model -library_name rimu_engine_$corner -cell_name rimu_engine \
    $views/rimu_engine_$corner.lib

report_checks -path_delay max -group_path_count 5 -digits 1 > $views/rimu_engine_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $views/rimu_engine_${corner}_hold.rpt
report_clock_latency -digits 1 > $views/rimu_engine_${corner}_latency.rpt
puts [flow::read_file $views/rimu_engine_${corner}_latency.rpt]
