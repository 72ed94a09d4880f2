# ==========================================================================
# setup.tcl : engine partition layout settings
# ==========================================================================

source flow/lib/flow.tcl

set design rimu_engine

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Cells, taps and macros over the core, with every flop counted at the area
# of its scan twin.
set target_utilization 0.46
set max_aspect         1.5
set core_margin        1.08

set site_width  0.054
set row_height  0.270

# Macro columns: posteriors on the west edge facing east, messages on the
# east edge facing west. The kit's macros carry their pins on the west edge,
# so MY turns them east.
set post_master  fakeregfile_64x64
set msg_master   fakeregfile_128x64
set sched_master fakeram7_256x32
set macro_orientation [dict create \
    $post_master  MY \
    $msg_master   R0 \
    $sched_master R0]

# Two rows between macros of a column, and halos wide enough that no row
# shorter than a tap span is left beside a macro. The pin edge gets the
# wider halo for the macro's pin escapes.
set macro_gap       0.54
set halo_pin_side   3.0
set halo_other_side 1.08

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
set pin_layer_vertical   M5
set pin_layer_horizontal M4

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
set scan_chains   3
set lockup_master DLLx1_ASAP7_75t_R

# --------------------------------------------------------------------------
# Taps and power
# --------------------------------------------------------------------------
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25
set supply_nets  {VDD VSS}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
set place_density 0.60

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
# Straps in VDD and VSS pairs; the widths and pitches are derived in the
# power grid script.
set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   5.4
set m5_offset  0.3
set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   5.4
set m6_offset  0.513

# --------------------------------------------------------------------------
# IR estimate
# --------------------------------------------------------------------------
# At the typical corner, as sign-off judges the drop, with the specification's
# macro power estimates.
set ir_activity 0.2
set ir_supply [dict create VDD 0.7 VSS 0.0]
set ir_macro_power [dict create \
    $post_master  1.0e-3 \
    $msg_master   1.4e-3 \
    $sched_master 0.6e-3]
