# ==========================================================================
# ir.tcl : static IR drop estimate of the placed engine
# ==========================================================================

source flow/rimu_engine/setup.tcl
flow::load_stage 3_place
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
# The workload's activity is not known before the routed design runs the
# testbench, so every net toggles at ir_activity and the macros take the
# specification's estimates.
set_power_activity -global -activity $ir_activity

foreach {master watts} $ir_macro_power {
    foreach inst [flow::macros $master] {
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
}
report_power > $::env(REPORT_DIR)/3_place_power.rpt

# --------------------------------------------------------------------------
# Drop
# --------------------------------------------------------------------------
# The partition is fed through its M6 straps, which are its supply pins.
utl::redirectFileBegin $::env(REPORT_DIR)/3_place_ir.rpt
foreach net $supply_nets {
    set_pdnsim_net_voltage -net $net -voltage [dict get $ir_supply $net]
    analyze_power_grid -net $net -source_type STRAPS \
        -voltage_file $::env(REPORT_DIR)/3_place_ir_$net.csv
}
utl::redirectFileEnd
puts [flow::read_file $::env(REPORT_DIR)/3_place_ir.rpt]
