# ==========================================================================
#  damage.tcl : plants layout target faults in a level's DEF
# ==========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rimu_engine"} {
        lappend engines $inst
    }
}

if {![llength $engines]} {
    # Engine: every other logic cell turned into its SLVT twin
    set swapped 0
    set index 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        if {[incr index] % 2 || ![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} {
            continue
        }
        $inst swapMaster [$db findMaster $twin]
        incr swapped
    }
    puts "damage: $swapped cells turned SLVT"
} else {
    # Top: the engine east of the west column moved 5 um further east
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $engines]
    set inst [lindex $sorted 2]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y
    $inst setPlacementStatus FIRM

    # The moved pins leave their routed wires, so those nets lose their
    # wires, as a layout moved before routing would have none.
    set unrouted 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    puts "damage: [$inst getName] moved 5 um east, $unrouted nets unrouted"
}
write_def $::env(BAD_DEF)
