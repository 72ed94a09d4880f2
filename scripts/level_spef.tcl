# ==========================================================================
#  level_spef.tcl : parasitics of one level for the flat timing
# ==========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
source $::env(RC_FILE)

# A routed level is extracted; a placed one is estimated from where its
# cells stand. The kit has one set of extraction rules, so one file serves
# both corners.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(SPEF_FILE)
    set kind extracted
} else {
    estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
    set kind estimated
}
if {![file exists $::env(SPEF_FILE)] || [file size $::env(SPEF_FILE)] == 0} {
    error "level_spef: no parasitics written to $::env(SPEF_FILE)"
}
puts "level_spef: $kind parasitics of [llength [[ord::get_db_block] getNets]] nets in $::env(SPEF_FILE)"
