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
#
# The grid is sized for the engine's share of the static drop, 0.4% of
# 0.63 V or 2.5 mV. The placed engine draws about 42 mW at an activity of
# 0.2 with the macros at their estimates, so the cells draw 1.9 uA/um2 on
# average. With a VDD and a VSS strap every 5.4 um on M5 and on M6, and the
# kit's wire and via resistances, the drop at that density is:
#
#   rails, M1 and M2 in parallel (28 ohm/um), 0.52 uA/um     0.05 mV
#   via stack M2 to M5 at each crossing (46 ohm), 2.8 uA      0.13 mV
#   M5 strap, 0.12 um (3.9 ohm/um), between M6 straps         0.15 mV
#   vias M5 to M6 at each crossing (6 ohm), 57 uA             0.34 mV
#   -----------------------------------------------------------------
#   total                                                     0.67 mV
#
# Placed cells reach about three times the mean density in places, and a
# strap pitch of 10.8 um would already give 1.4 mV at the mean, so the pitch
# stays at 5.4 um.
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
