# ==========================================================================
# ir_map.tcl : static drop map of the routed engine
# ==========================================================================

source flow/rimu_engine/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(BUILD_DIR)/6_final.def
flow::read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
# The same estimate as at placement: every net at ir_activity and the
# macros at the specification's figures. Sign-off judges the drop at the
# workload's own power.
set_power_activity -global -activity $ir_activity
foreach {master watts} $ir_macro_power {
    foreach inst [flow::macros $master] {
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
}
set report $::env(REPORT_DIR)/6_final_ir.rpt
report_power > $::env(REPORT_DIR)/6_final_power.rpt

# --------------------------------------------------------------------------
# Drop
# --------------------------------------------------------------------------
# The partition is fed through its M6 straps, which are its supply pins.
utl::redirectFileBegin $report
foreach net $supply_nets {
    set_pdnsim_net_voltage -net $net -voltage [dict get $ir_supply $net]
    analyze_power_grid -net $net -source_type STRAPS \
        -voltage_file $::env(REPORT_DIR)/6_final_ir_$net.csv
}
utl::redirectFileEnd

# --------------------------------------------------------------------------
# Map
# --------------------------------------------------------------------------
# Drawn on M2, whose rails reach every row.
proc draw_maps {} {
    upvar #0 supply_nets nets
    foreach net $nets {
        gui::set_heatmap IRDrop Net $net
        gui::set_heatmap IRDrop Layer M2
        gui::set_heatmap IRDrop ShowLegend 1
        gui::set_heatmap IRDrop rebuild
        save_image -width 1200 \
            -display_option {{Heat Maps/IR Drop} true} \
            -display_option {Nets/Signal false} \
            -display_option {Nets/Clock false} \
            $::env(REPORT_DIR)/6_final_ir_$net.png
    }
}

gui::show draw_maps false
foreach net $supply_nets {
    if {![file exists $::env(REPORT_DIR)/6_final_ir_$net.png]} {
        error "ir: no map of $net was drawn"
    }
}
puts [flow::read_file $report]
