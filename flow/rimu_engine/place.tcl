# ==========================================================================
# place.tcl : engine global and detailed placement
# ==========================================================================

source flow/rimu_engine/setup.tcl

if {$::env(PLACE_STEP) eq "global"} {

    # ----------------------------------------------------------------------
    # Global placement
    # ----------------------------------------------------------------------
    # A first pass with the pins left free places the flops for the scan
    # chains and lets the pins follow the cells; the timed pass then places
    # the cells against the fixed pins.
    flow::load_stage 2_2_pdn

    global_placement -skip_io -density $place_density
    flow::stitch_chains $scan_chains $lockup_master [expr {10 * $row_height}]
    global_connect
    place_pins -ver_layers $pin_layer_vertical -hor_layers $pin_layer_horizontal -corner_avoidance 2
    global_placement -timing_driven -density $place_density

    estimate_parasitics -placement
    flow::check_constrained
    flow::check_macros $macro_orientation
    flow::check_supplies $supply_nets floorplan

    flow::report_stage 3_1_gplace
    flow::save_stage 3_1_gplace

} else {

    # ----------------------------------------------------------------------
    # Repair and detailed placement
    # ----------------------------------------------------------------------
    flow::load_stage 3_1_gplace
    estimate_parasitics -placement

    repair_design
    detailed_placement
    improve_placement
    optimize_mirroring
    flow::reorder_chains $scan_chains
    flow::build_enable_tree scan_en $enable_buffer $enable_net_loads $enable_net_wire
    flow::place_spares $spare_kit $spare_islands $spare_tie_low $spare_tie_high
    global_connect
    detailed_placement
    check_placement -verbose

    estimate_parasitics -placement
    flow::check_supplies $supply_nets
    flow::report_stage 3_place
    flow::save_stage 3_place
    write_def $::env(BUILD_DIR)/3_place.def
}
