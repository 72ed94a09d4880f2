# ==========================================================================
#  place.tcl : top global and detailed placement
# ==========================================================================

source flow/rimu_bpd/setup.tcl

# --------------------------------------------------------------------------
#  Global placement
# --------------------------------------------------------------------------
# The top's signals stay off M8 and M9, which carry the mesh.
if {$::env(PLACE_STEP) eq "global"} {
    flow::load_stage 2_2_pdn
    set_routing_layers -signal $min_signal_layer-$max_signal_layer

    global_placement -skip_io -density $place_density
    place_pins -ver_layers $pin_layer_vertical -hor_layers $pin_layer_horizontal -corner_avoidance 2
    global_placement -timing_driven -density $place_density
    source flow/rimu_bpd/scan_chains.tcl

    estimate_parasitics -placement
    check_constrained
    check_engines
    check_supplies_unplaced

    flow::report_stage 3_1_gplace
    flow::save_stage 3_1_gplace

# --------------------------------------------------------------------------
#  Repair and detailed placement
# --------------------------------------------------------------------------
} else {
    flow::load_stage 3_1_gplace
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
    estimate_parasitics -placement

    repair_design
    detailed_placement
    improve_placement
    optimize_mirroring
    flow::build_enable_tree scan_en $enable_buffer $enable_net_loads $enable_net_wire
    flow::place_spares $spare_kit $spare_islands $spare_tie_low $spare_tie_high
    global_connect
    detailed_placement
    check_placement -verbose

    estimate_parasitics -placement
    check_engines
    flow::check_supplies $supply_nets
    flow::report_stage 3_place
    flow::save_stage 3_place
    write_def $::env(BUILD_DIR)/3_place.def
}
