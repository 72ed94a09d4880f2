# ==========================================================================
#  cts.tcl : top clock trees, timing repair in every mode
# ==========================================================================

source flow/rimu_bpd/setup.tcl

flow::read_kit_corners
read_db $::env(BUILD_DIR)/3_place.odb
flow::read_modes [lindex $timing_modes 0]
set_routing_layers -signal $route_bottom-$route_top -clock $route_bottom-$route_top
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# --------------------------------------------------------------------------
#  Trees
# --------------------------------------------------------------------------
# clk, ring_clk and tck each get a tree. The engines hang on the clk tree
# with their models' insertion delay, which the builder balances against
# the top's registers.
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    {*}[flow::extra_args cts $clock_max_skew]

# --------------------------------------------------------------------------
#  Engine clock pins
# --------------------------------------------------------------------------
flow::report_macro_clocks [list $engine_master {clk}]
flow::hold_spares

# --------------------------------------------------------------------------
#  Constraints behind the tree
# --------------------------------------------------------------------------
# The port budgets now count from the registers' mean clock arrival, and
# the test modes join, so that hold along the chains and into the engines'
# lockup latches is repaired too.
set ::clock_tree_built 1
flow::read_modes $timing_modes
estimate_parasitics -placement
flow::report_stage 4_1_tree
flow::report_scenes 4_1_tree
report_engine_clocks 4_1_tree

# --------------------------------------------------------------------------
#  Repair
# --------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constrained
check_engines
flow::check_supplies $supply_nets
flow::report_stage 4_cts
flow::report_scenes 4_cts
report_engine_clocks 4_cts
flow::save_stage 4_cts
