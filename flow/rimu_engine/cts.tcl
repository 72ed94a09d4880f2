# ==========================================================================
# cts.tcl : engine clock tree, timing repair in every mode
# ==========================================================================

source flow/rimu_engine/setup.tcl

flow::read_kit_corners
read_db $::env(BUILD_DIR)/3_place.odb
flow::read_modes [lindex $timing_modes 0]
set_wire_rc -clock -layer $clock_wire_layer

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------
# Every switching input gets a buffer of its own ahead of the logic. The
# placement's repairs left 88 inputs wired straight to the enable muxes of
# their boundary registers, which sign-off refuses.
buffer_ports -inputs
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------
# The FIFO's clock gates are sinks of the main tree, and each gets a tree of
# its own for its 460 latch enables, balanced against the flops. The macros'
# clock pins stay on the clock net: the tree builder gives each pin a leaf
# buffer of the register tree, balanced with the flops. Taking the pins off
# and hanging them on a leaf of their wrapper afterwards clocked a message
# macro 170 ps late and doubled the hold buffers.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    {*}[flow::extra_args cts $clock_max_skew]
flow::report_macro_clocks $macro_clock_pins
flow::hold_spares

# --------------------------------------------------------------------------
# Constraints behind the tree
# --------------------------------------------------------------------------
# The port budgets now count from the registers' mean clock arrival, and
# the scan shift mode joins, so that hold through the lockup latches and
# along the chains is repaired too.
set ::clock_tree_built 1
flow::read_modes $timing_modes
estimate_parasitics -placement
flow::report_stage 4_1_tree
flow::report_scenes 4_1_tree

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow::check_constrained
flow::check_supplies $supply_nets
flow::report_stage 4_cts
flow::report_scenes 4_cts
flow::save_stage 4_cts
