# ==========================================================================
# pdn.tcl : engine power grid on M1 to M6
# ==========================================================================

source flow/rimu_engine/setup.tcl
flow::load_stage 2_1_floorplan

# --------------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# Rails on M1 and M2 along the rows, M5 straps across them and M6 straps on
# top. The M6 straps are the partition's supply pins, which the top reaches
# from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their full width. The core's
# M5 straps pass over them, and the macro grid drops vias onto every bar.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells [list $post_master $msg_master $sched_master] -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
foreach net $supply_nets {
    check_power_grid -net $net -floorplanning
}

flow::report_stage 2_2_pdn
flow::save_stage 2_2_pdn
