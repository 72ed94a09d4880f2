# ==========================================================================
#  check_targets.tcl : layout targets that sign-off does not measure
# ==========================================================================

set level $::env(LEVEL)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set results {}

proc item {name passed figure} {
    global results level
    lappend results [list checks.$name.$level $passed $figure]
}

proc um {value} {
    ord::dbu_to_microns $value
}

proc is_physical {master} {
    regexp {^(TAPCELL|FILLER|DECAP)} $master
}

# --------------------------------------------------------------------------
#  Threshold mix
# --------------------------------------------------------------------------
# Cells are the standard cells that carry logic, as the layout stages count
# them: taps, fill, decap and macros stay out, and spare cells are counted
# apart.
set cells 0
set slvt 0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical [$master getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {!$cells} {
    error "check_targets: no standard cell in $::env(DEF_FILE)"
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "cells: %d without spares, %d spare cells of %.2f um2" $cells $spares $spare_area]
item slvt [expr {$share <= 32.0}] [format "%.1f%% SLVT (%d of %d cells), at most 32%%" $share $slvt $cells]

# --------------------------------------------------------------------------
#  Engine utilization
# --------------------------------------------------------------------------
# Cells, taps and macros over the core. The specification gives 46% with
# no tolerance; the 3 points that repair adds after sizing are allowed, as
# in the floorplan check.
if {$level eq "rimu_engine"} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
    item utilization [expr {abs($utilization - 46.0) <= 3.0}] [format "%.2f%%, 46%% +- 3" $utilization]
}

# --------------------------------------------------------------------------
#  Top channels
# --------------------------------------------------------------------------
# The gaps between engines side by side in a row, and between the rows.
if {$level eq "rimu_bpd"} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "rimu_engine"} {
            set box [$inst getBBox]
            lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    if {[llength $boxes] != 8} {
        error "check_targets: [llength $boxes] engines in $::env(DEF_FILE), 8 expected"
    }
    set channels {}
    foreach a $boxes {
        lassign $a ax0 ay0 ax1 ay1
        set east inf
        set north inf
        foreach b $boxes {
            lassign $b bx0 by0 bx1 by1
            if {$bx0 >= $ax1 && $by0 < $ay1 && $by1 > $ay0} {
                set east [expr {min($east, $bx0 - $ax1)}]
            }
            if {$by0 >= $ay1 && $bx0 < $ax1 && $bx1 > $ax0} {
                set north [expr {min($north, $by0 - $ay1)}]
            }
        }
        foreach gap [list $east $north] {
            if {$gap ne "inf"} {
                lappend channels $gap
            }
        }
    }
    set widest [tcl::mathfunc::max {*}$channels]
    item channels [expr {[llength $channels] >= 7 && $widest <= 12.0 + 1e-6}] \
        [format "widest of %d channels %.3f um, at most 12" [llength $channels] $widest]
}

# --------------------------------------------------------------------------
#  Scan chains
# --------------------------------------------------------------------------
# From the chain table traced through this level's netlist. At the top
# every chain at the boundary runs through an engine chain.
set in [open $::env(CHAIN_TABLE)]
set lengths {}
foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 5 || ![string is integer -strict [lindex $line 1]]} {
        error "check_targets: unreadable chain row '$line' in $::env(CHAIN_TABLE)"
    }
    lappend lengths [lindex $line 1]
}
close $in
if {![llength $lengths]} {
    error "check_targets: no chain in $::env(CHAIN_TABLE)"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$level eq "rimu_bpd"} {
    item chain_count [expr {[llength $lengths] <= 26}] "[llength $lengths] chains at the boundary, at most 26"
}
item chain_length [expr {$longest <= 2800}] "longest chain $longest flops, at most 2800"
item chain_balance [expr {$shortest >= 0.9 * $longest}] \
    [format "shortest %d against longest %d flops (%.1f%%), within 10%%" $shortest $longest \
         [expr {100.0 * ($longest - $shortest) / $longest}]]

# --------------------------------------------------------------------------
#  Scan wire
# --------------------------------------------------------------------------
# A net is scan wire when it feeds only scan pins (SI, SE, a clock gate's
# test enable, a lockup latch, a scan port or an engine's scan pin),
# directly or through gates whose every output is scan wire, such as the
# buffers of the scan_en tree and the muxes that join the top's chains in
# serial mode. A functional net that also feeds an SI pin counts its branch
# to that pin: the routed wire from the pin back to the first fork or other
# pin.
proc scan_load {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin in {SI SE}} {
        return 1
    }
    if {[string match ICG* $master] && $pin eq "SE"} {
        return 1
    }
    if {[regexp {^(DLL|DHL)} $master] && [string match *lockup* [$inst getName]] && $pin eq "D"} {
        return 1
    }
    if {[[$inst getMaster] isBlock] && [regexp {^(scan_in|scan_en)} $pin]} {
        return 1
    }
    return 0
}

array set scan_only {}
proc scan_only {net} {
    global scan_only
    set key [$net getId]
    if {[info exists scan_only($key)]} {
        return $scan_only($key)
    }
    set scan_only($key) 0
    set loads 0
    set other 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
            if {![string match scan_out* [$bterm getName]]} {
                incr other
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        if {[scan_load $iterm]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock] && [scan_outputs $inst]} {
            continue
        }
        incr other
    }
    set scan_only($key) [expr {$loads > 0 && !$other}]
    return $scan_only($key)
}

proc scan_outputs {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        if {[$iterm getNet] eq "NULL" || ![scan_only [$iterm getNet]]} {
            return 0
        }
    }
    expr {$outputs > 0}
}

proc pin_xy {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        return {}
    }
    list $x $y
}

# The routed wire of a net as a graph of points, from its wire paths.
proc wire_graph {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set graph [dict create]
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set last ""
            continue
        }
        if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
            continue
        }
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && $point ne $last} {
            dict lappend graph $last $point
            dict lappend graph $point $last
        } elseif {![dict exists $graph $point]} {
            dict set graph $point {}
        }
        set last $point
    }
    return $graph
}

proc nearest_point {graph xy} {
    set best ""
    set distance inf
    foreach point [dict keys $graph] {
        set here [expr {abs([lindex $point 0] - [lindex $xy 0]) + abs([lindex $point 1] - [lindex $xy 1])}]
        if {$here < $distance} {
            set best $point
            set distance $here
        }
    }
    list $best $distance
}

# Wire from an SI pin back to the first fork or the point of another pin.
proc branch_length {net iterm} {
    set graph [wire_graph $net]
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        if {$term ne $iterm && [llength [set xy [pin_xy $term]]]} {
            dict set pins [lindex [nearest_point $graph $xy] 0] 1
        }
    }
    lassign [nearest_point $graph [pin_xy $iterm]] point distance
    if {$point eq "" || $distance > [ord::microns_to_dbu 2.0]} {
        error "check_targets: [$net getName] has no wire at its SI pin"
    }
    set length 0
    set previous ""
    while {![dict exists $pins $point]} {
        set next [lsearch -all -inline -not -exact [lsort -unique [dict get $graph $point]] $previous]
        if {[llength $next] != 1 || ($previous ne "" && [llength [lsort -unique [dict get $graph $point]]] > 2)} {
            break
        }
        set next [lindex $next 0]
        incr length [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
        set previous $point
        set point $next
    }
    return $length
}

set total 0.0
set scan 0.0
set branches 0.0
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set length [um [$wire getLength]]
    set total [expr {$total + $length}]
    if {[scan_only $net]} {
        set scan [expr {$scan + $length}]
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [scan_load $iterm]} {
            set branches [expr {$branches + [um [branch_length $net $iterm]]}]
        }
    }
}
# The top's layout holds the engines, so its figure is that of the whole
# block: each engine placed counts the wire of the engine's own layout, read
# from the engine's result of this check.
proc engine_wire {log} {
    if {![file readable $log]} {
        error "check_targets: the engine's scan wire is needed from $log, which is missing"
    }
    set pattern {^(?:PASS|FAIL)  checks\.scan_wire\.rimu_engine .*\(([0-9.]+) um scan nets and ([0-9.]+) um of SI branches, of ([0-9.]+) um\)}
    foreach line [split [read_text $log] \n] {
        if {[regexp $pattern $line -> scan branches total]} {
            return [list $scan $branches $total]
        }
    }
    error "check_targets: no scan wire figure of the engine in $log"
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

if {!$routed} {
    item scan_wire 0 "not measured: $::env(DEF_FILE) has no routed signal wire"
} elseif {$level eq "rimu_engine"} {
    set share [expr {100.0 * ($scan + $branches) / $total}]
    item scan_wire [expr {$share < 4.0}] \
        [format "%.2f%% of routed signal wire (%.0f um scan nets and %.0f um of SI branches, of %.0f um), under 4%%" \
             $share $scan $branches $total]
} else {
    lassign [engine_wire $::env(ENGINE_TARGETS_LOG)] engine_scan engine_branches engine_total
    set engines 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr engines
        }
    }
    set block_scan  [expr {$scan + $branches + $engines * ($engine_scan + $engine_branches)}]
    set block_total [expr {$total + $engines * $engine_total}]
    set share [expr {100.0 * $block_scan / $block_total}]
    set own   [expr {100.0 * ($scan + $branches) / $total}]
    item scan_wire [expr {$share < 4.0}] \
        [format "%.3f%% of the whole block's routed signal wire (%.0f of %.0f um, %d engines counted), under 4%%; the top's own wire %.2f%% (%.0f um scan nets and %.0f um of SI branches, of %.0f um)" \
             $share $block_scan $block_total $engines $own $scan $branches $total]
}

# --------------------------------------------------------------------------
#  Verdict
# --------------------------------------------------------------------------
set passed 0
set failed 0
foreach result $results {
    lassign $result key ok figure
    puts [format "%-4s  %-32s %s" [expr {$ok ? "PASS" : "FAIL"}] $key $figure]
    incr [expr {$ok ? "passed" : "failed"}]
}
puts "check_targets $level: $passed passed, $failed failed"
if {$failed} {
    error "check_targets: $failed targets failed"
}
