# ==========================================================================
#  ir.tcl : static IR drop estimate and map of the top
# ==========================================================================

source flow/rimu_bpd/setup.tcl

# The estimate runs in the open tool on the stage's DEF, because its solver
# is the one that sign-off runs. The layout tool's own solver read 1.21%
# on the routed layout where sign-off read 3.99% (run r3).
set stage $::env(IR_STAGE)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(BUILD_DIR)/$stage.def
flow::read_constraints $::env(SDC_FILE)

# --------------------------------------------------------------------------
#  Resistance
# --------------------------------------------------------------------------
# set_layer_rc takes kilohm a micron of a wire of the layer's least width.
set tech [ord::get_db_tech]
dict for {layer ohms} $ir_layer_ohms {
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    set_layer_rc -layer $layer -resistance [expr {$ohms / $width / 1000.0}]
}

# --------------------------------------------------------------------------
#  Power
# --------------------------------------------------------------------------
# Before placement only the engines draw current, since the top's own
# cells stand nowhere yet.
set_power_activity -global -activity $ir_activity
if {[info exists ::env(IR_ENGINE_MW)] && $::env(IR_ENGINE_MW) ne ""} {
    if {![string is double -strict $::env(IR_ENGINE_MW)] || $::env(IR_ENGINE_MW) <= 0} {
        error "ir: IR_ENGINE_MW must be a power in mW, not '$::env(IR_ENGINE_MW)'"
    }
    set ir_engine_power [expr {$::env(IR_ENGINE_MW) / 1000.0}]
}
set engines [flow::macros $engine_master]
foreach inst $engines {
    set_pdnsim_inst_power -inst [$inst getName] -power $ir_engine_power
}
report_power > $::env(REPORT_DIR)/${stage}_power.rpt

# --------------------------------------------------------------------------
#  Drop
# --------------------------------------------------------------------------
# Each net is fed at its bumps' feed points, the same squares that the
# sign-off sources name.
set report $::env(REPORT_DIR)/${stage}_ir.rpt
set out [open $report w]
puts $out [format "Static drop at %s, each engine %.1f mW, fed at the bumps' feed points" \
               $stage [expr {$ir_engine_power * 1000}]]
close $out
foreach net $supply_nets {
    set volts [dict get $ir_supply $net]
    set_pdnsim_net_voltage -net $net -voltage $volts
}
foreach net $supply_nets {
    set volts [dict get $ir_supply $net]
    set sources $::env(BUILD_DIR)/${stage}_feed_$net.vsrc
    set out [open $sources w]
    foreach point [feed_points $net] {
        puts $out [format "%.3f, %.3f, %.3f, %.2f" {*}$point $volts]
    }
    close $out
    utl::redirectFileAppendBegin $report
    analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(REPORT_DIR)/${stage}_ir_$net.csv
    utl::redirectFileEnd
}

# Worst engine of each net, from its pins' voltages
set engine_names [lmap inst $engines {$inst getName}]
set out [open $report a]
foreach net $supply_nets {
    set volts [dict get $ir_supply $net]
    set worst {0 ""}
    set in [open $::env(REPORT_DIR)/${stage}_ir_$net.csv]
    gets $in
    while {[gets $in line] >= 0} {
        lassign [split $line ,] name - - x y voltage
        if {$name in $engine_names} {
            set drop [expr {abs($volts - $voltage)}]
            if {$drop > [lindex $worst 0]} {
                set worst [list $drop $name $x $y]
            }
        }
    }
    close $in
    if {[lindex $worst 1] eq ""} {
        error "ir: no engine pin in the $net voltages"
    }
    puts $out [format "worst engine %s: %.2f mV (%.2f%%) at %s (%s, %s)" $net [expr {[lindex $worst 0] * 1000}] \
                   [expr {100 * [lindex $worst 0] / [dict get $ir_supply VDD]}] {*}[lrange $worst 1 3]]
}
close $out
puts [flow::read_file $report]

# --------------------------------------------------------------------------
#  Map
# --------------------------------------------------------------------------
# In the tool's window, off screen, each net's drop is dumped layer by layer
# from the bumps down to the engines' pins and the rails, and drawn on M7,
# which covers the whole die, with the net's pads outlined.
proc draw_maps {stage report} {
    upvar #0 supply_nets nets bump_pad pad
    set out [open $report a]
    foreach net $nets {
        gui::set_heatmap IRDrop Net $net
        foreach layer {M9 M8 M7 M6 M2} {
            gui::set_heatmap IRDrop Layer $layer
            gui::set_heatmap IRDrop rebuild
            set dump $::env(REPORT_DIR)/${stage}_ir_${net}_$layer.csv
            gui::dump_heatmap IRDrop $dump
            set in [open $dump]
            gets $in
            set worst 0.0
            while {[gets $in line] >= 0} {
                set value [lindex [split $line ,] end]
                if {[string is double -strict $value] && $value > $worst} {
                    set worst $value
                }
            }
            close $in
            puts $out [format "map %s %s: worst tile %.2f mV" $net $layer $worst]
        }

        gui::set_heatmap IRDrop Layer M7
        gui::set_heatmap IRDrop ShowLegend 1
        gui::set_heatmap IRDrop rebuild
        gui::clear_rulers
        set half [expr {$pad / 2}]
        foreach bump [bump_centres $net] {
            lassign $bump x y
            set x0 [expr {$x - $half}]
            set x1 [expr {$x + $half}]
            set y0 [expr {$y - $half}]
            set y1 [expr {$y + $half}]
            foreach {a b c d} [list $x0 $y0 $x1 $y0 $x1 $y0 $x1 $y1 $x1 $y1 $x0 $y1 $x0 $y1 $x0 $y0] {
                gui::add_ruler $a $b $c $d
            }
        }
        save_image -width 1400 \
            -display_option {{Heat Maps/IR Drop} true} \
            -display_option {Nets/Signal false} \
            -display_option {Nets/Clock false} \
            -display_option {Layers/M8 false} \
            -display_option {Layers/M9 false} \
            $::env(REPORT_DIR)/${stage}_ir_$net.png
    }
    close $out
}

if {[info exists ::env(IR_MAP)]} {
    gui::show [list draw_maps $stage $report] false
    foreach net $supply_nets {
        if {![file exists $::env(REPORT_DIR)/${stage}_ir_$net.png]} {
            error "ir: no map of $net was drawn"
        }
    }
    puts [flow::read_file $report]
}
