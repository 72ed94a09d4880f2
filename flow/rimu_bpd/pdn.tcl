# ==========================================================================
#  pdn.tcl : top power mesh from the bumps to the engines
# ==========================================================================

source flow/rimu_bpd/setup.tcl
flow::load_stage 2_1_floorplan

# --------------------------------------------------------------------------
#  Connections
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
#  Mesh size
# --------------------------------------------------------------------------
# Each rail has one bump every 5,000 um2, a disc of 40 um radius. One net's
# 1.6 um straps at a 10 um pitch cover 16% of M8 and of M9, whose metal is
# 0.4 ohm/sq, so the mesh is about 2.5 ohm/sq for each rail. The spreading
# resistance from a 16 um pad to the disc's edge is then
#
#   2.5 / (2 pi) x ln(40 / 8) = 0.64 ohm
#
# and the top's 12.6 mV share allows about 20 mA a bump, 12.4 mW or
# 2.5 W/mm2 over the die. M7 and the via stacks come on top of that.

# --------------------------------------------------------------------------
#  Strap offsets
# --------------------------------------------------------------------------
# M8 and M9 run in VDD and VSS pairs at a 10 um pitch, so every 16 um pad
# covers two straps of each net. The VDD strap of a pair is centred 2.5 um
# before a bump's centre line and the VSS strap 2.5 um after it. Offsets
# count from the core's corner to the first strap's centre line.
proc pair_offset {pitch} {
    upvar #0 bump_offset bump_offset core_margin core_margin
    set centre [expr {$bump_offset - 2.5 - $core_margin}]
    expr {fmod(fmod($centre, $pitch) + $pitch, $pitch)}
}
set m8_offset [pair_offset $m8_pitch]
set m9_offset [pair_offset $m9_pitch]
set m7_offset [pair_offset $m7_pitch]

# --------------------------------------------------------------------------
#  Core grid
# --------------------------------------------------------------------------
# Rails on M1 and M2 along the rows, M5 and M6 straps over the bands and the
# spine, M7 over the whole die and the M8/M9 mesh on top. The M9 straps are
# the block's supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# --------------------------------------------------------------------------
#  Engine grids
# --------------------------------------------------------------------------
# Each engine's supply pins are its own M6 straps. The M7 straps that pass
# over it drop vias onto every one of them.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells $engine_master \
    -halo [list $engine_halo $engine_halo $engine_halo $engine_halo]
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# --------------------------------------------------------------------------
#  Checks
# --------------------------------------------------------------------------
foreach net $supply_nets {
    check_power_grid -net $net -floorplanning
}

flow::report_stage 2_2_pdn
flow::save_stage 2_2_pdn
