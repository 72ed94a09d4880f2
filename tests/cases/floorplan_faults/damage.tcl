# ==========================================================================
#  damage.tcl : plants floorplan faults in a placed engine
# ==========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# A posterior macro turned back to face west
set post {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend post $inst
    }
}
set macro [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $post] 0]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# A port moved to the south edge
set port [$block findBTerm cfg_we]
set layer [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer]
foreach bpin [$port getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $port]
set x [expr {[[$block getDieArea] xMin] + [[$block getDieArea] dx] / 2}]
odb::dbBox_create $bpin $layer [expr {$x - 12}] 0 [expr {$x + 12}] 100
$bpin setPlacementStatus FIRM

# A standard cell pushed against the turned macro
set box [$macro getBBox]
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMax] + 100}] [$box yMin]
        break
    }
}

write_def $::env(BAD_DEF)
