# ==========================================================================
#  top_views.tcl : top abstract, timing model and SPEF of one corner
# ==========================================================================

source flow/lib/flow.tcl

# One corner a session: with several loaded, every model would take the
# slow corner's clock to output.
set corner $::env(CORNER)
set views  $::env(VIEWS_DIR)
file mkdir $views

flow::read_kit
read_db $::env(BUILD_DIR)/6_final.odb

# --------------------------------------------------------------------------
#  Parasitics
# --------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/rimu_bpd_$corner.spef
read_spef $views/rimu_bpd_$corner.spef

# --------------------------------------------------------------------------
#  Constraints
# --------------------------------------------------------------------------
set ::clock_tree_built 1
set ::env(RIMU_MODE) func
flow::read_constraints $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $views/rimu_bpd_$corner.spef

# --------------------------------------------------------------------------
#  Views
# --------------------------------------------------------------------------
# Every layer that the top uses is blocked over the whole die, so the chip
# routes nothing across the block.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rimu_bpd.lef
}
write_timing_model -library_name rimu_bpd_$corner -cell_name rimu_bpd $views/rimu_bpd_$corner.lib
