# ==========================================================================
#  damage.tcl : plants serial join faults in a placed top
# ==========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

proc join_latch {chain} {
    set latch [[ord::get_db_block] findInst scan_join_lockup_$chain]
    if {$latch eq "NULL"} {
        error "damage: no lockup latch at the join of chain $chain"
    }
    return $latch
}

# Chain 5: the latch bypassed
set latch  [join_latch 5]
set input  [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
set loads {}
foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $latch} {
        lappend loads $iterm
    }
}
odb::dbInst_destroy $latch
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
}
odb::dbNet_destroy $output

# Chain 9: the latch on ring_clk
set latch [join_latch 9]
[$latch findITerm CLK] disconnect
[$latch findITerm CLK] connect [[$block findBTerm ring_clk] getNet]

# Chain 14: a latch open while the clock is high
[join_latch 14] swapMaster [[ord::get_db] findMaster DHLx1_ASAP7_75t_R]

write_def $::env(BAD_DEF)
