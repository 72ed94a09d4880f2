# ==========================================================================
#  ir.tcl : static IR drop estimate of the placed top
# ==========================================================================

source flow/rimu_bpd/setup.tcl
flow::load_stage 3_place
estimate_parasitics -placement

foreach {layer resistance} $ir_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}

# --------------------------------------------------------------------------
#  Power
# --------------------------------------------------------------------------
set_power_activity -global -activity $ir_activity
foreach inst [flow::macros $engine_master] {
    set_pdnsim_inst_power -inst [$inst getName] -power $ir_engine_power
}
report_power > $::env(REPORT_DIR)/3_place_power.rpt

# --------------------------------------------------------------------------
#  Drop
# --------------------------------------------------------------------------
# Each net is fed at its own bumps, a pad's width square at each centre.
utl::redirectFileBegin $::env(REPORT_DIR)/3_place_ir.rpt
foreach net $supply_nets {
    set volts [dict get $ir_supply $net]
    set sources $::env(BUILD_DIR)/bumps_$net.vsrc
    set out [open $sources w]
    foreach bump [bump_centres $net] {
        puts $out [format "%.3f, %.3f, %.1f, %.3f" {*}$bump $bump_pad $volts]
    }
    close $out
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(REPORT_DIR)/3_place_ir_$net.csv
}
utl::redirectFileEnd
puts [flow::read_file $::env(REPORT_DIR)/3_place_ir.rpt]
