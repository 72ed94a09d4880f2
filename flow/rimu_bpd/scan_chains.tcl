# ==========================================================================
#  scan_chains.tcl : top scan segments stitched by placement
# ==========================================================================

# Top chain 3e + k enters engine e's chain k on the spine. The top's scan
# flops are shared out by place: four column groups west to east, each
# split into the south engine's half and the north engine's half, each half
# into three segments. Every segment holds the same number of flops, one
# more at most.
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_even {items parts} {
    set size [llength $items]
    set pieces {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $size / $parts}]
        set last  [expr {($part + 1) * $size / $parts - 1}]
        lappend pieces [lrange $items $first $last]
    }
    return $pieces
}

# Scan flops with their clock port and place
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lappend flops [list $inst [clock_port $inst] $x $y]
    }
}

# A synchronizer's first stage may feed nothing but its second stage, so
# the pair travels as one unit with the first stage ahead.
set units {}
set partner {}
foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {[regexp {^(.*_sync)\.q(\$.*)?$} $name -> stem]} {
        dict set partner $stem.second $flop
    } elseif {[regexp {^(.*_sync)\.meta(\$.*)?$} $name -> stem]} {
        dict set partner $stem.first $flop
    } else {
        lappend units [list $flop]
    }
}
foreach key [dict keys $partner *.first] {
    set stem [string range $key 0 end-6]
    if {![dict exists $partner $stem.second]} {
        error "scan: synchronizer $stem has no second stage"
    }
    lappend units [list [dict get $partner $key] [dict get $partner $stem.second]]
}

# Engines by number, and the engine pin that each chain enters
set engines {}
foreach inst [flow::macros $engine_master] {
    dict set engines [engine_number $inst] $inst
}

set by_x [lsort -integer -index 2 [lmap unit $units {list $unit [llength $unit] {*}[lrange [lindex $unit 0] 2 3]}]]
set segments {}
set column 0
foreach column_units [split_even $by_x $engine_columns] {
    set by_y [lsort -integer -index 3 $column_units]
    set halves [split_even $by_y 2]
    foreach half $halves row {0 1} {
        set engine [expr {$row * $engine_columns + $column}]
        foreach piece [split_even [lsort -integer -index 2 $half] $scan_chains_per_engine] chain {0 1 2} {
            dict set segments [list $engine $chain] [lmap entry $piece {lindex $entry 0}]
        }
    }
    incr column
}

# --------------------------------------------------------------------------
#  Order and stitch each segment
# --------------------------------------------------------------------------
# Each segment ends at its engine pin: the nearest unit is taken back from
# the pin, clk flops first, so that the ring_clk flops come ahead of them
# with one lockup latch between the two clocks.
set lockups 0
set stitched 0
dict for {key segment_units} $segments {
    lassign $key engine chain
    set pin [[dict get $engines $engine] findITerm "scan_in\[$chain\]"]
    lassign [$pin getAvgXY] - px py
    set entry_net [$pin getNet]

    set order {}
    set x $px
    set y $py
    foreach clock {clk ring_clk} {
        set left {}
        foreach unit $segment_units {
            if {[lindex $unit 0 1] eq $clock} {
                lappend left $unit
            }
        }
        while {[llength $left]} {
            set best 0
            set best_distance inf
            set index 0
            foreach unit $left {
                set last [lindex $unit end]
                set distance [expr {abs([lindex $last 2] - $x) + abs([lindex $last 3] - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set unit [lindex $left $best]
            set left [lreplace $left $best $best]
            set order [linsert $order 0 $unit]
            lassign [lrange [lindex $unit 0] 2 3] x y
        }
    }
    set known [llength [lsearch -all -inline -regexp [lmap unit $segment_units {lindex $unit 0 1}] {^(clk|ring_clk)$}]]
    if {$known != [llength $segment_units]} {
        error "scan: segment $engine/$chain holds flops of a clock other than clk and ring_clk"
    }

    # Stitch: entry net, the flops in order, then the engine pin
    $pin disconnect
    set previous ""
    set net $entry_net
    foreach unit $order {
        foreach flop $unit {
            lassign $flop inst clock
            if {$previous ne "" && [lindex $previous 1] ne $clock} {
                set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_${engine}_$chain]
                lassign [lrange $previous 2 3] lx ly
                $latch setLocation $lx $ly
                $latch setPlacementStatus PLACED
                [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                set net [odb::dbNet_create $block scan_lockup_${engine}_${chain}_q]
                [$latch findITerm Q] connect $net
                incr lockups
            }
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set net [[$inst findITerm QN] getNet]
            set previous $flop
            incr stitched
        }
    }
    $pin connect $net
}
puts "scan: $stitched flops in [dict size $segments] segments, $lockups lockup latches"
global_connect
