# ==========================================================================
#  fault.tcl : one gate changed in the equivalence copy
# ==========================================================================

# The gate that drives the data pin of the res_ok register is turned into
# its dual of the same size and threshold (AND into OR, NAND into NOR, AO
# into OA, and back).
set block [ord::get_db_block]
set flop [$block findInst {res_ok$_DFF_P_}]
if {$flop eq "NULL"} {
    error "fault: no register res_ok\$_DFF_P_"
}
set net [[$flop findITerm D] getNet]
set gate ""
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
    }
}
if {$gate eq ""} {
    error "fault: no gate drives [$flop getName]/D"
}

set master [[$gate getMaster] getName]
set dual ""
foreach {from to} {^NAND NOR ^NOR NAND ^AND OR ^OR AND ^AO OA ^OA AO} {
    if {[regsub $from $master $to dual]} {
        break
    }
}
set dual_master [[ord::get_db] findMaster $dual]
if {$dual eq "" || $dual_master eq "NULL"} {
    error "fault: $master at [$gate getName] has no dual in the library"
}
$gate swapMaster $dual_master
puts "fault: [$gate getName] changed from $master to $dual"
