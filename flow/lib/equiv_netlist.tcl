# ==========================================================================
# equiv_netlist.tcl : placed netlist and its equivalence copy
# ==========================================================================

read_db $::env(DB_FILE)
write_verilog $::env(NETLIST)

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Scan outputs
# --------------------------------------------------------------------------
# The RTL ties the scan outputs low and layout stitches the chains to them,
# so the copy drops these ports, as the reference does. Their nets stay as
# plain wires.
set cut {}
foreach bterm [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} port
    if {$port in $::env(CUT_PORTS)} {
        lappend cut $bterm
    }
}
foreach bterm $cut {
    odb::dbBTerm_destroy $bterm
}
set removed [llength $cut]
if {$removed == 0} {
    error "equivalence copy: no port of $::env(CUT_PORTS) found"
}
puts "equivalence copy: $removed scan output bits removed"

# --------------------------------------------------------------------------
# Lockup latches
# --------------------------------------------------------------------------
# The check holds scan enable low, so no SI pin is observed. A lockup latch
# that feeds SI pins alone is therefore bypassed in the copy, because the
# prover finds no relation at all while an unpaired latch is left in. Every
# chain ends at one removed output bit and enters through one latch.
set lockups {}
foreach inst [$block getInsts] {
    if {[string match $::env(LOCKUP_PATTERN) [$inst getName]]} {
        lappend lockups $inst
    }
}
if {[llength $lockups] != $removed} {
    error "equivalence copy: [llength $lockups] lockup latches for $removed chains"
}

foreach latch $lockups {
    set name [$latch getName]
    set input [[$latch findITerm D] getNet]
    set output [[$latch findITerm Q] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
        error "equivalence copy: $name is not connected as a lockup latch"
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $latch} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] ne "SI" || ![string match SDF* [$master getName]]} {
            error "equivalence copy: $name drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a scan input"
        }
        lappend loads $iterm
    }
    odb::dbInst_destroy $latch
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    puts "equivalence copy: $name bypassed ([llength $loads] scan input)"
}

write_verilog $::env(CHECK_NETLIST)

# --------------------------------------------------------------------------
# Planted fault
# --------------------------------------------------------------------------
if {[info exists ::env(FAULT_SCRIPT)]} {
    source $::env(FAULT_SCRIPT)
    write_verilog $::env(FAULT_NETLIST)
}
