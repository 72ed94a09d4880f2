# ==========================================================================
#  engine_views.tcl : early engine abstract and timing models
# ==========================================================================

source flow/lib/flow.tcl
flow::load_stage 3_place
estimate_parasitics -placement

# Every layer that the engine uses is blocked over its whole area, so the
# top's straps and wires stay off M1 to M6 above it.
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/rimu_engine.lef
}
write_timing_model -library_name rimu_engine_$::env(CORNER) -cell_name rimu_engine \
    $::env(VIEWS_DIR)/rimu_engine_$::env(CORNER).lib
