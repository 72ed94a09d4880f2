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

# The outline was frozen at RTL freeze (run r16, 46% at floorplan), and
# later syntheses keep it: core width and height in um.
set frozen_core {153.90 151.47}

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

# scan_en tree: the loads and the um of spanning-tree edges that one buffer
# drives at most
set enable_buffer      BUFx4_ASAP7_75t_R
set enable_net_loads   40
set enable_net_wire    45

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

# Spare cells: one kit at each lane, two along the sequencer, one at the
# loader and one between the shifters. Each island is given as its name,
# its parts and the name prefixes of the cells that it serves.
set spare_kit [dict create \
    INVx2_ASAP7_75t_R   2 \
    NAND2x1_ASAP7_75t_R 1 \
    NOR2x1_ASAP7_75t_R  1 \
    AO22x1_ASAP7_75t_R  1 \
    SDFHx1_ASAP7_75t_R  1 \
    BUFx2_ASAP7_75t_R   1 \
    BUFx4_ASAP7_75t_R   1]
set spare_tie_low  TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

set spare_islands {}
for {set lane 0} {$lane < 32} {incr lane} {
    lappend spare_islands lane_$lane 1 [list "g_lane\\\[$lane\\\]."]
}
lappend spare_islands \
    sequencer 2 {u_sequencer.} \
    loader    1 {u_loader.} \
    shifters  1 {u_forward. u_reverse.}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
# Straps in VDD and VSS pairs; the widths and pitches are derived in the
# power grid script.
set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   2.7
set m5_offset  0.3
set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   2.7
set m6_offset  0.513
set edge_strap_inset 0.2
set macro_m5_pitch  1.35
set macro_m5_offset 0.3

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

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# Clock wires are estimated as M5, where the router takes the tree's long
# runs; the kit's default values are those of the thin lower layers.
set clock_wire_layer  M5
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew    25

# Macro clock pins by master, whose drivers the clock tree stage reports.
set macro_clock_pins [dict create \
    $post_master  {rclk wclk} \
    $msg_master   {rclk wclk} \
    $sched_master {clk}]

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# Modes timed by the layout stages. Capture and memory test time the same
# paths as func, since test_mode reaches no cell of the engine and scan_en
# is held low in all three.
set timing_modes {func shift}

# Setup margin for routing, and hold margin for the top's flat timing, which
# read hold inside a partition a few ps worse than the partition alone.
set setup_margin 10
set hold_margin  10

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
# The engine routes on M2 to M6, with M1 left to the cells' pins and rails.
# M7 and above belong to the top.
set route_bottom M2
set route_top    M6

# Detailed routing starts only from a global route without overflow and
# within this much of the period at the slow corner.
set route_setup_floor -20

# Fill of each threshold, since a gap takes the implant of its neighbours.
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
