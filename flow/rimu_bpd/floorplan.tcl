# ==========================================================================
#  floorplan.tcl : top die, engine rows, scan flops, taps and pins
# ==========================================================================

source flow/rimu_bpd/setup.tcl

flow::read_kit
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $design
flow::read_constraints $::env(SDC_FILE)

# --------------------------------------------------------------------------
#  Die
# --------------------------------------------------------------------------
# The engine's size is read from its abstract, so the die follows the
# engine's own floorplan.
set engines [flow::macros $engine_master]
if {[llength $engines] != $engine_count} {
    error "floorplan: [llength $engines] instances of $engine_master, $engine_count expected"
}
set engine_lib [[lindex $engines 0] getMaster]
set engine_width  [ord::dbu_to_microns [$engine_lib getWidth]]
set engine_height [ord::dbu_to_microns [$engine_lib getHeight]]

# The engines keep the row grid and the column grid, and both pitches are
# rounded down, so that no channel and no spine grows past its width.
set column_pitch [flow::snap_down [expr {$engine_width + $channel_width}] $engine_x_grid]
set row_pitch    [flow::snap_down [expr {$engine_height + $spine_height}] $row_height]
set array_width  [expr {($engine_columns - 1) * $column_pitch + $engine_width}]
set array_height [expr {$row_pitch + $engine_height}]
set south_least  [expr {ceil($south_band_min / $row_height - 1e-9) * $row_height}]
set least_width  [expr {$west_band_min + $array_width + $east_band_min}]
set least_height [expr {$south_least + $array_height + $north_band_min}]

# Whichever side the 2:1 rule leaves short gets the extra room: the west
# band holds the syndrome fan-out, the south band the ring, TAP and BIST.
set die_grid   [expr {2 * $row_height}]
set die_height [expr {ceil(max($least_height, $least_width / $die_aspect) / $die_grid - 1e-9) * $die_grid}]
set die_width  [expr {$die_aspect * $die_height}]
set west_band  [flow::snap_down [expr {$die_width - $array_width - $east_band_min}] $engine_x_grid]
set south_band [flow::snap_down [expr {$die_height - $array_height - $north_band_min}] $row_height]
puts [format "floorplan: engine %.3f x %.3f um, die %.3f x %.3f um, west band %.2f um, south band %.2f um" \
          $engine_width $engine_height $die_width $die_height $west_band $south_band]

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(TRACKS_FILE)

# --------------------------------------------------------------------------
#  Engines
# --------------------------------------------------------------------------
# Engine e stands in column e mod 4 from the west and row e div 4 from the
# south.
set row_y [list $south_band [expr {$south_band + $row_pitch}]]
foreach inst $engines {
    set number [engine_number $inst]
    set column [expr {$number % $engine_columns}]
    set row    [expr {$number / $engine_columns}]
    set x [expr {$west_band + $column * $column_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x [lindex $row_y $row]] \
        -orientation [dict get $engine_orientation $row] -exact
    $inst setPlacementStatus FIRM
}
check_engines

# --------------------------------------------------------------------------
#  Scan flops
# --------------------------------------------------------------------------
# Every rising-edge flop takes its scan twin, but for the TAP's, which are
# clocked by tck, fall on its falling edge or clear on trst_n, and the
# reset synchronizers', which clear asynchronously. Those are counted.
#
# The scan twin has two more pins, so each flop is rebuilt under its own
# name with its clock, data and output nets.
set block [ord::get_db_block]
set enable [$block findNet scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFF* $name] && ![string match ASYNC_DFF* $name]} {
        continue
    }
    set scan [flow::scan_master $name]
    if {$scan eq "" || [clock_port $inst] in $unscanned_clocks} {
        dict incr kept $name
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan] $inst_name]
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${inst_name}_qn]
    }
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, kept without scan: $kept"

# --------------------------------------------------------------------------
#  Taps
# --------------------------------------------------------------------------
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $engine_halo \
    -halo_width_y $engine_halo \
    -row_min_width $row_min_width

# --------------------------------------------------------------------------
#  Pins
# --------------------------------------------------------------------------
# clk sits at the centre of the south edge. The other ports keep to their
# edges as the pin constraints say.
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
constrain_pins
place_pins -ver_layers $pin_layer_vertical -hor_layers $pin_layer_horizontal -corner_avoidance 2

flow::report_stage 2_1_floorplan
flow::save_stage 2_1_floorplan
