# ==========================================================================
#  def_netlist.tcl : Verilog netlist of a placed or routed DEF
# ==========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Taps and fill have no function and no simulation model.
set physical {}
foreach vt {R L SL} {
    lappend physical TAPCELL_ASAP7_75t_$vt TAPCELL_WITH_FILLER_ASAP7_75t_$vt
    lappend physical FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    foreach size {1 2 2b 4 6 10} {
        lappend physical DECAPx${size}_ASAP7_75t_$vt
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "def_netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(NETLIST)"
