# ==========================================================================
#  route.tcl : top global and detailed routing, antennas and fill
# ==========================================================================

source flow/rimu_bpd/setup.tcl

if {$::env(ROUTE_STEP) eq "global"} {

    # ----------------------------------------------------------------------
    #  Global route
    # ----------------------------------------------------------------------
    flow::load_scenes 4_cts $timing_modes
    set_routing_layers -signal $route_bottom-$route_top -clock $route_bottom-$route_top

    # A route with overflow is kept so that its report can be read; the
    # detailed step refuses it.
    set route_options [list -allow_congestion -verbose \
        -congestion_report_file $::env(REPORT_DIR)/5_1_grt_congestion.rpt]
    set overflow [flow::global_route {*}$route_options]
    estimate_parasitics -global_routing
    flow::report_stage 5_1_grt_first
    flow::add_metrics 5_1_grt_first [list overflow $overflow]
    flow::report_scenes 5_1_grt_first

    # ----------------------------------------------------------------------
    #  Repair on the global routes
    # ----------------------------------------------------------------------
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    check_placement -verbose

    # The repaired design is routed again in full for its overflow.
    set overflow [flow::global_route {*}$route_options]
    estimate_parasitics -global_routing
    flow::report_stage 5_1_grt
    flow::add_metrics 5_1_grt [list overflow $overflow]
    flow::report_scenes 5_1_grt
    report_engine_clocks 5_1_grt
    flow::save_stage 5_1_grt

} else {

    # ----------------------------------------------------------------------
    #  Gate on the global route
    # ----------------------------------------------------------------------
    set metrics [flow::read_metrics 5_1_grt]
    if {[dict get $metrics overflow] != 0} {
        error "route: the global route has [dict get $metrics overflow] overflow, no detailed route"
    }
    if {[dict get $metrics setup_flop_wns_ps] < $route_setup_floor} {
        error "route: setup [dict get $metrics setup_flop_wns_ps] ps at global route, below $route_setup_floor ps"
    }

    # ----------------------------------------------------------------------
    #  Detailed route
    # ----------------------------------------------------------------------
    flow::load_scenes 5_1_grt $timing_modes
    detailed_route \
        -bottom_routing_layer $route_bottom \
        -top_routing_layer $route_top \
        -output_drc $::env(REPORT_DIR)/5_route_drc.rpt \
        -verbose 1

    # ----------------------------------------------------------------------
    #  Antennas and fill
    # ----------------------------------------------------------------------
    set antennas [check_antennas -report_file $::env(REPORT_DIR)/5_route_antenna.rpt]
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    flow::check_supplies $supply_nets
    flow::report_stage 5_route
    flow::report_routing 5_route $::env(REPORT_DIR)/5_route_drc.rpt $antennas
    flow::save_stage 5_route
}
