# ==========================================================================
# floorplan.tcl : engine die, macro columns, scan flops, taps and pins
# ==========================================================================

source flow/rimu_engine/setup.tcl

flow::read_kit
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $design
flow::read_constraints $::env(SDC_FILE)

# --------------------------------------------------------------------------
# Core size
# --------------------------------------------------------------------------
set posts  [flow::expect_macros $post_master 4 *u_post_*]
set msgs   [flow::expect_macros $msg_master 3 *u_msg_*]
set scheds [flow::expect_macros $sched_master 1 *u_sched*]

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [macro_size [lindex $posts 0]] macro_width post_height
lassign [macro_size [lindex $msgs 0]] - msg_height
lassign [macro_size [lindex $scheds 0]] - sched_height

set post_column [expr {4 * $post_height + 3 * $macro_gap}]
set msg_column  [expr {3 * $msg_height + 2 * $macro_gap}]

# Flops count at the area of the scan twin that replaces them below.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [flow::cell_area $inst]}]
        continue
    }
    set scan [flow::scan_master [$master getName]]
    if {$scan ne ""} {
        set master [$db findMaster $scan]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# A tap stands every tap_distance along each row and at both ends, and
# takes about two sites.
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set height [expr {max(sqrt($core_area), $post_column + 2 * $halo_other_side)}]
set width  [expr {$core_area / $height}]
set tap_area [expr {($height / $row_height) * ($width / $tap_distance + 2) * 2 * $site_width * $row_height}]
set core_area [expr {$core_area + $tap_area / $target_utilization}]
set width  [expr {$core_area / $height}]
if {$width > $max_aspect * $height} {
    set height [expr {sqrt($core_area / $max_aspect)}]
    set width  [expr {$max_aspect * $height}]
}

# The width is a whole number of M5 strap pitches. The columns' inner edges
# then fall at the same place between two strap pairs, clear of the straps.
set width  [expr {round($width / $m5_pitch) * $m5_pitch}]
set height [flow::snap [expr {max($core_area / $width, $post_column + 2 * $halo_other_side)}] $row_height]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.0f%%" \
          $cell_area $macro_area $width $height [expr {100 * $target_utilization}]]
lassign $frozen_core width height
puts [format "floorplan: frozen core %.2f x %.2f um, %.1f%% of it taken by cells, taps and macros" \
          $width $height [expr {100 * ($cell_area + $macro_area + $tap_area) / ($width * $height)}]]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $width}]
set core_uy [expr {$core_ly + $height}]
initialize_floorplan \
    -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(TRACKS_FILE)

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# Both columns are centred on the core's height. Lane bit slices fill the
# space between them, so the shifters' cross-lane wires run north-south.
proc place_column {insts x bottom pitch orientation} {
    set y $bottom
    foreach inst $insts {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set y [expr {$y + $pitch}]
    }
}

set post_bottom [expr {$core_ly + [flow::snap_down [expr {($height - $post_column) / 2}] $row_height]}]
place_column $posts $core_lx $post_bottom \
    [flow::snap [expr {$post_height + $macro_gap}] $row_height] [dict get $macro_orientation $post_master]

set msg_x [expr {$core_ux - $macro_width}]
set msg_bottom [expr {$core_ly + [flow::snap_down [expr {($height - $msg_column) / 2}] $row_height]}]
place_column $msgs $msg_x $msg_bottom \
    [flow::snap [expr {$msg_height + $macro_gap}] $row_height] [dict get $macro_orientation $msg_master]

# The schedule macro stands against the north edge, just east of the
# middle, with its pins towards the sequencer at the centre. It takes the
# message column's place between the straps.
set strap_phase [expr {$width - $macro_width - floor(($width - $macro_width) / $m5_pitch) * $m5_pitch}]
set sched_x [expr {$core_lx + floor($width / 2 / $m5_pitch) * $m5_pitch + $strap_phase}]
set sched_y [expr {$core_uy - [flow::snap [expr {ceil($sched_height / $row_height) * $row_height}] $row_height]}]
place_macro -macro_name [[lindex $scheds 0] getName] -location [list $sched_x $sched_y] \
    -orientation [dict get $macro_orientation $sched_master]

foreach inst [concat $posts $msgs $scheds] {
    $inst setPlacementStatus FIRM
}
flow::check_macros $macro_orientation

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------
flow::swap_scan_flops scan_en

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------
# The halos leave no rows beside a macro, so every row piece that remains is
# long enough to take taps.
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $halo_pin_side \
    -halo_width_y $halo_other_side

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Every signal port, clk and scan included, leaves on the north edge.
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set_io_pin_constraint -pin_names $ports -region top:*
place_pins -ver_layers $pin_layer_vertical -hor_layers $pin_layer_horizontal -corner_avoidance 2

flow::report_stage 2_1_floorplan
flow::save_stage 2_1_floorplan
