# ==========================================================================
#  eco.tcl : timing repair on the routed top
# ==========================================================================

source flow/rimu_bpd/setup.tcl
flow::load_scenes 5_route $timing_modes

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
flow::report_stage 5_eco_before
flow::report_scenes 5_eco_before

# --------------------------------------------------------------------------
#  Repair on extracted wires
# --------------------------------------------------------------------------
# The fill goes first and comes back last. Where the layout tool has a
# repair of its own for routed designs, it routes and extracts each round
# and takes back rounds that lose. Otherwise one round of OpenROAD's repairs
# is routed incrementally.
remove_fillers

set routed_repair [flow::extra routed_repair \
    $setup_margin $hold_margin $::env(RCX_RULES) $route_bottom $route_top]
if {!$routed_repair} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
#  Checks
# --------------------------------------------------------------------------
set antennas [check_antennas -report_file $::env(REPORT_DIR)/5_eco_antenna.rpt]
drt::check_drc -output_file $::env(REPORT_DIR)/5_eco_drc.rpt

flow::check_supplies $supply_nets
flow::save_stage 5_eco

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
flow::report_stage 5_eco
flow::report_scenes 5_eco
report_engine_clocks 5_eco
flow::report_routing 5_eco $::env(REPORT_DIR)/5_eco_drc.rpt $antennas
