# ==========================================================================
#  setup.tcl : top-level layout settings
# ==========================================================================

source flow/lib/flow.tcl

set design rimu_bpd

# --------------------------------------------------------------------------
#  Floorplan
# --------------------------------------------------------------------------
# Eight hardened engines in two rows of four. The bands and channels are
# the least widths of the specification's die derivation, but for the east
# band, which takes 2 um more so that its rows still take taps beside the
# halo and core margin. The die grows its west or south band to stay 2:1.
set engine_master  rimu_engine
set engine_count   8
set engine_columns 4
set die_aspect     2.0

set channel_width  12.0
set spine_height   12.0
set south_band_min 20.0
set north_band_min 6.0
set west_band_min  24.0
set east_band_min  18.0
set core_margin    1.08

set site_width     0.054
set row_height     0.270

# Engine origins sit on a common multiple of the M5 track pitch and the
# site width, so that every copy's north-edge pins land on top tracks.
set engine_x_grid  0.432

# The south row faces north; the north row is mirrored about the x axis so
# that both rows put their port edge on the spine.
set engine_orientation {0 R0 1 MX}

# The engine's number comes from its instance name, u_engine_E as the
# interface names it, or the generate form g_engine[E].u_engine.
proc engine_number {inst} {
    if {![regexp {(?:^|\.)u_engine_(\d+)$|g_engine\\?\[(\d+)\\?\]\.u_engine$} [$inst getName] -> plain generated]} {
        error "floorplan: [$inst getName] is not an engine's name"
    }
    expr {$plain ne "" ? $plain : $generated}
}

# Every engine is fixed, legal and turned as its row needs.
proc check_engines {} {
    upvar #0 engine_orientation orientation engine_columns columns
    flow::check_macros {}
    foreach inst [flow::macros rimu_engine] {
        set number [engine_number $inst]
        set planned [dict get $orientation [expr {$number / $columns}]]
        if {[$inst getOrient] ne $planned} {
            error "floorplan: [$inst getName] is [$inst getOrient], $planned planned"
        }
    }
}

# Four rows of keep-out round each engine for pin escapes. A row piece
# narrower than 26 um is dropped, so that the 12 um channels between engine
# columns and the bands beside the engine rows take no cells. Repair put
# the buffers of the scan nets that cross an engine row into the west band,
# 60 um off their way.
set engine_halo    1.08
set row_min_width  26.0

# --------------------------------------------------------------------------
#  Pins
# --------------------------------------------------------------------------
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set syndrome_pins   {syn_valid syn_ready syn_data* syn_last}
set correction_pins {corr_valid corr_data* corr_last corr_ok}
set south_pins      {ring_* tck tms tdi tdo trst_n test_mode scan_*}
set pin_window      24.0

# rst_n reaches the whole core within one clk period, syn_ready on the
# west edge and the selector on the east edge alike, so it enters beside
# clk at the centre of the south edge.
set reset_pin        rst_n
set reset_pin_window 40.0

# Syndromes enter on the west edge and corrections leave on the east edge,
# both level with the spine; everything else but clk takes the south edge.
# The constraints stay in the database for the placement stage.
proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    if {![llength $found]} {
        error "pins: no port matches $patterns"
    }
    return $found
}

proc constrain_pins {} {
    upvar #0 syndrome_pins syndrome correction_pins correction south_pins south pin_window window \
        reset_pin reset reset_pin_window reset_window
    set grouped [concat clk $reset [ports_matching $syndrome] [ports_matching $correction] [ports_matching $south]]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
            error "pins: [$bterm getName] belongs to no edge"
        }
    }
    set south_top  {}
    set north_base {}
    foreach inst [flow::macros rimu_engine] {
        set box [$inst getBBox]
        if {[engine_number $inst] < 4} {
            lappend south_top [ord::dbu_to_microns [$box yMax]]
        } else {
            lappend north_base [ord::dbu_to_microns [$box yMin]]
        }
    }
    set spine_centre [expr {([tcl::mathfunc::max {*}$south_top] + [tcl::mathfunc::min {*}$north_base]) / 2}]
    set low  [expr {$spine_centre - $window / 2}]
    set high [expr {$spine_centre + $window / 2}]
    set_io_pin_constraint -pin_names [ports_matching $syndrome] -region left:$low-$high
    set_io_pin_constraint -pin_names [ports_matching $correction] -region right:$low-$high
    set_io_pin_constraint -pin_names [ports_matching $south] -region bottom:*
    set centre [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 2}]
    set_io_pin_constraint -pin_names [ports_matching $reset] \
        -region bottom:[expr {$centre - $reset_window / 2}]-[expr {$centre + $reset_window / 2}]
}

# --------------------------------------------------------------------------
#  Scan
# --------------------------------------------------------------------------
# Top chain 3e + k is a segment of top flops followed by engine e's chain
# k. tck stays low in shift, so the TAP's registers keep out of the chains.
set scan_chains_per_engine 3
set unscanned_clocks {tck}
set lockup_master DLLx1_ASAP7_75t_R

# Scan ports stand at least four M5 tracks apart.
set scan_port_pitch 0.192

# scan_en tree: the loads and the um of spanning-tree edges that one buffer
# drives at most, as in the engine
set enable_buffer      BUFx4_ASAP7_75t_R
set enable_net_loads   40
set enable_net_wire    45

# The clock port that reaches a register, through buffers, inverters and
# clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# --------------------------------------------------------------------------
#  Spare cells
# --------------------------------------------------------------------------
# Each island is given as its name, its parts west to east and the name
# prefixes of the cells that it serves. The selector chain, the fan-out and
# the replay spine run along the spine, so they take a kit a column or
# two.
set spare_kit [dict create \
    INVx2_ASAP7_75t_R   4 \
    NAND2x1_ASAP7_75t_R 2 \
    NOR2x1_ASAP7_75t_R  2 \
    AO22x1_ASAP7_75t_R  2 \
    SDFHx1_ASAP7_75t_R  2 \
    BUFx2_ASAP7_75t_R   2 \
    BUFx4_ASAP7_75t_R   1]
set spare_tie_low  TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

set spare_islands {
    selector 8 {u_selector.}
    mbist    2 {u_mbist.}
    tap      1 {u_tap.}
    ring     2 {u_ring_node. u_config_master.}
    fanout   4 {u_fanout.}
    replay   4 {u_replay_spine.}
}

# --------------------------------------------------------------------------
#  Constraints
# --------------------------------------------------------------------------
# The three reset pins are asynchronous and bounded by set_max_delay, so
# they are the only inputs that may lack an input delay. Every endpoint
# and every other port must be timed.
set asynchronous_inputs {rst_n ring_rst_n trst_n}

proc check_constrained {} {
    upvar #0 asynchronous_inputs asynchronous
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
            -loops -multiple_clock
    }
    set faults {}
    set heading ""
    foreach line [split $text "\n"] {
        if {![regexp {\S} $line]} {
            continue
        }
        if {[regexp {^Warning: There (is|are) \d+ input ports? missing set_input_delay} $line]} {
            set heading inputs
            continue
        }
        if {[regexp {^\S} $line]} {
            set heading other
        }
        if {$heading eq "inputs" && [string trim $line] in $asynchronous} {
            continue
        }
        lappend faults $line
    }
    if {[llength $faults]} {
        error "constraints: check_setup is not clean:\n[join [lrange $faults 0 40] \n]"
    }
    puts "check: every endpoint constrained, asynchronous inputs $asynchronous bounded"
}

# --------------------------------------------------------------------------
#  Routing layers
# --------------------------------------------------------------------------
set min_signal_layer M2
set max_signal_layer M7

# --------------------------------------------------------------------------
#  Taps and power
# --------------------------------------------------------------------------
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25
set supply_nets  {VDD VSS}

# Before legalization the cells are off their rails, so the grid is
# checked on its own and each supply pin for its net.
proc check_supplies_unplaced {} {
    upvar #0 supply_nets nets
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} &&
                ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni $nets)} {
                puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
                incr faults
            }
        }
    }
    if {$faults} {
        error "supplies: $faults supply pins unconnected"
    }
    foreach net $nets {
        check_power_grid -net $net -floorplanning
    }
    puts "check: supply pins on [join $nets { and }], grids connected"
}

# Bumps on a 50 um checkerboard, VDD where column plus row is even. Each
# pad is 16 um square and lands on the M9 straps under it.
set bump_pitch  50.0
set bump_offset 25.0
set bump_pad    16.0

# The bump centres of one net over the die, in microns.
proc bump_centres {net} {
    upvar #0 bump_pitch pitch bump_offset offset
    set die [[ord::get_db_block] getDieArea]
    set width  [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set found {}
    for {set column 0} {$offset + $column * $pitch < $width} {incr column} {
        for {set row 0} {$offset + $row * $pitch < $height} {incr row} {
            if {(($column + $row) % 2 ? "VSS" : "VDD") eq $net} {
                lappend found [list [expr {$offset + $column * $pitch}] [expr {$offset + $row * $pitch}]]
            }
        }
    }
    return $found
}

# Feed points of one net as {x y width}. A pad feeds each of its net's M9
# straps that lies wholly under it, over the whole length that it covers,
# so each strap gets a row of strap-wide squares from one pad edge to the
# other. One square at the pad's centre line alone would model a pad as
# long as the strap is wide.
proc feed_points {net} {
    upvar #0 bump_pad pad
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [lmap edge [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {
                    ord::dbu_to_microns $edge
                }]
            }
        }
    }
    set points {}
    foreach bump [bump_centres $net] {
        lassign $bump x y
        set found 0
        foreach strap $straps {
            lassign $strap lx ux ly uy
            set centre [expr {($lx + $ux) / 2}]
            set width  [expr {$ux - $lx}]
            set low    [expr {max($ly, $y - $pad / 2)}]
            set high   [expr {min($uy, $y + $pad / 2)}]
            if {$lx < $x - $pad / 2 || $ux > $x + $pad / 2 || $high - $low < $width} {
                continue
            }
            set count [expr {int(($high - $low) / $width + 1e-6)}]
            for {set square 0} {$square < $count} {incr square} {
                lappend points [list $centre [expr {$low + ($square + 0.5) * $width}] $width]
            }
            incr found
        }
        if {!$found} {
            error "bumps: no $net strap under the bump at $x $y"
        }
    }
    return $points
}

# --------------------------------------------------------------------------
#  Placement
# --------------------------------------------------------------------------
set place_density 0.55

# --------------------------------------------------------------------------
#  Power grid
# --------------------------------------------------------------------------
# Rails and M5/M6 straps feed the cells in the bands and the spine. M7
# crosses the engines and drops onto their M6 straps; M8 and M9 form the
# mesh under the bumps. Widths and pitches are derived in the power grid
# script.
set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   5.4
set m5_offset  0.3
set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   5.4
set m6_offset  0.513
set m7_width   0.544
set m7_spacing 0.076
set m7_pitch   5.0
set m8_width   2.0
set m8_spacing 1.0
set m8_pitch   6.0
set m9_width   4.0
set m9_spacing 1.0
set m9_pitch   10.0

# Static drop estimate at the typical corner. Each engine draws its own
# placed estimate (engine run r4) until its workload gives its power. M7,
# M8 and M9 take the 0.401 ohm a square that sign-off takes for all three;
# the platform gives M8 and M9 no resistance at all.
set ir_activity     0.2
set ir_supply       {VDD 0.7 VSS 0.0}
set ir_engine_power 0.0429
set ir_layer_ohms   {M7 0.401 M8 0.401 M9 0.401}

# Via cut pitches that keep the power via arrays within the kit's rules.
# Between M6 and M7 the deck wants 45 nm between cuts, which the LEF's
# 34 nm rule does not give, so the arrays are sparse across the M7 strap.
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m7_m8 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}

# --------------------------------------------------------------------------
#  Clock tree
# --------------------------------------------------------------------------
# The engines' clock pins are sinks with the insertion delay of their
# models, so the tree reaches them early by that much and their boundary
# registers line up with the top's registers. Clock wires are estimated as
# M5, where the router takes the long runs of the tree.
set clock_wire_layer  M5
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew    25

# Sign-off allows 60 ps of clock slew at the typical corner. The tree aims
# at 50 ps at the slow corner, where slews are longer.
set clock_max_slew 50

# --------------------------------------------------------------------------
#  Timing repair
# --------------------------------------------------------------------------
# Memory test times the same paths as func. Capture differs from func in
# the reset bypass that test_mode selects, and shift in the chains.
set timing_modes {func shift capture}

set setup_margin 10
set hold_margin  10

# --------------------------------------------------------------------------
#  Routing
# --------------------------------------------------------------------------
# Signals and the clock route on M2 to M7. M8 and M9 carry the mesh alone.
set route_bottom $min_signal_layer
set route_top    $max_signal_layer

# Detailed routing starts only from a global route without overflow and
# within this much of the period at the slow corner.
set route_setup_floor -20

# Fill of each threshold, since a gap takes the implant of its neighbours.
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# The clk tree seen from the engines' registers: the arrival at each
# engine's pin in the first scene, then latency and skew in each corner
# with every engine's internal insertion delay added at its pin.
proc report_engine_clocks {stage} {
    upvar #0 engine_master master
    set file $::env(REPORT_DIR)/${stage}_engine_clocks.rpt
    set out [open $file w]
    puts $out "Arrival at the engines' clk pins, scene [get_name [lindex [get_scenes] 0]] (ps)"
    foreach inst [flow::macros $master] {
        set pin [get_pins [$inst getName]/clk]
        puts $out [format "  %-10s late %6.1f  early %6.1f" [$inst getName] \
                       [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    close $out
    foreach corner $flow::corners {
        report_clock_latency -clocks clk -scenes $corner -include_internal_latency -digits 1 >> $file
        report_clock_skew -clocks clk -scenes $corner -include_internal_latency -digits 1 >> $file
        report_clock_skew -hold -clocks clk -scenes $corner -include_internal_latency -digits 1 >> $file
    }
    puts [flow::read_file $file]
}
