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
# The chains leave and enter at the south edge, so that each takes two runs
# across the south engines whatever its order. Chain N starts where chain
# N - 1 returns, at that engine's scan_out pin: the serial-mode mux of chain
# N, the scan_in port of chain N and the scan_out port of chain N - 1 are
# then put at that place, and no join runs along the spine. Each segment is
# the shortest path of its units from that place to its engine pin, ring_clk
# units ahead of clk units with one lockup latch between the two clocks.
# A lockup latch takes the clock of the flop before it and is open while
# that clock is low, so that a flop clocked later can't race a new bit in.
#
# With SERIAL set, chain N > 0 enters its segment from an engine flop on
# clk, across a partition and, where the segment starts with ring_clk
# units, across a clock. The mux's serial input is therefore taken through
# a lockup latch on the clk net of that engine, placed beside the mux. The
# latch stays out of the scan_in path and of the TAP's select, whose path
# delay from tck would otherwise end at a latch.
proc unit_point {unit} {
    lrange [lindex $unit 0] 2 3
}

proc unit_path {units first last} {
    if {![llength $units]} {
        return {}
    }
    lassign [flow::short_path [lmap unit $units {unit_point $unit}] $first $last] path
    lmap index [lrange $path 1 end-1] {lindex $units [expr {$index - 1}]}
}

# Whether a net is driven from a pin through buffers alone
proc driven_by {net pin} {
    for {set step 0} {$step < 64} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {$driver eq $pin} {
            return 1
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc return_pin {engines chain} {
    upvar #0 scan_chains_per_engine per_engine
    set engine [dict get $engines [expr {$chain / $per_engine}]]
    $engine findITerm "scan_out\[[expr {$chain % $per_engine}]\]"
}

set chains [expr {[dict size $engines] * $scan_chains_per_engine}]
set lockups 0
set joins 0
set stitched 0
set starts {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set engine [expr {$chain / $scan_chains_per_engine}]
    set slot   [expr {$chain % $scan_chains_per_engine}]
    set segment_units [dict get $segments [list $engine $slot]]
    set pin [[dict get $engines $engine] findITerm "scan_in\[$slot\]"]
    set entry_net [$pin getNet]

    set known [llength [lsearch -all -inline -regexp [lmap unit $segment_units {lindex $unit 0 1}] {^(clk|ring_clk)$}]]
    if {$known != [llength $segment_units]} {
        error "scan: segment $engine/$slot holds flops of a clock other than clk and ring_clk"
    }
    set ring_units [lsearch -all -inline -index {0 1} -exact $segment_units ring_clk]
    set clk_units  [lsearch -all -inline -index {0 1} -exact $segment_units clk]

    # The first chain starts at its westmost unit.
    if {$chain == 0 && [llength $segment_units]} {
        set start [unit_point [lindex [lsort -integer -index {0 2} $segment_units] 0]]
    } elseif {$chain == 0} {
        set start [flow::pin_xy $pin]
    } else {
        set start [flow::pin_xy [return_pin $engines [expr {$chain - 1}]]]
    }
    dict set starts $chain $start

    set end [flow::pin_xy $pin]
    set order [unit_path $ring_units $start $end]
    if {[llength $order]} {
        set start [unit_point [lindex $order end]]
    }
    lappend order {*}[unit_path $clk_units $start $end]

    # The mux that drives the entry net, and any buffer that placement put
    # after it, go to the chain's start.
    if {$chain > 0} {
        set net $entry_net
        set moved {}
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [[$driver getMaster] isSequential]} {
                error "scan: chain $chain has no serial-mode mux on its entry net"
            }
            lappend moved $driver
            if {![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {[llength $order]} {
            lassign [unit_point [lindex $order 0]] ux uy
        } else {
            lassign [dict get $starts $chain] ux uy
        }
        foreach inst $moved {
            $inst setLocation [lindex [dict get $starts $chain] 0] $uy
            $inst setPlacementStatus PLACED
        }
        puts "scan: chain $chain starts at [dict get $starts $chain] with [lmap inst $moved {$inst getName}]"
    }

    # Join: the mux inputs that the engine before drives take its bit
    # through the lockup latch. Repair may have given two of them buffers
    # of their own, which then go.
    if {$chain > 0} {
        set mux [lindex $moved end]
        set upstream [dict get $engines [expr {($chain - 1) / $scan_chains_per_engine}]]
        set upstream_pin [return_pin $engines [expr {$chain - 1}]]
        set serial_pins {}
        foreach iterm [$mux getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [driven_by [$iterm getNet] $upstream_pin]} {
                lappend serial_pins $iterm
            }
        }
        if {![llength $serial_pins]} {
            error "scan: the mux of chain $chain takes nothing from [$upstream getName]/scan_out"
        }
        set clock_net [[$upstream findITerm clk] getNet]
        if {$clock_net eq "NULL"} {
            error "scan: [$upstream getName] has no net on clk"
        }
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_join_lockup_$chain]
        $latch setLocation [lindex [dict get $starts $chain] 0] $uy
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm D] connect [[lindex $serial_pins 0] getNet]
        set link [odb::dbNet_create $block scan_join_lockup_${chain}_q]
        [$latch findITerm Q] connect $link
        set freed {}
        foreach iterm $serial_pins {
            lappend freed [[$iterm getNet] getName]
            $iterm disconnect
            $iterm connect $link
        }
        foreach name [lsort -unique $freed] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                flow::remove_dangling $net
            }
        }
        incr joins
    }

    # Stitch: entry net, the flops in order, then the engine pin
    $pin disconnect
    set previous ""
    set net $entry_net
    foreach unit $order {
        foreach flop $unit {
            lassign $flop inst clock
            if {$previous ne "" && [lindex $previous 1] ne $clock} {
                set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_${engine}_$slot]
                lassign [lrange $previous 2 3] lx ly
                $latch setLocation $lx $ly
                $latch setPlacementStatus PLACED
                [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                set net [odb::dbNet_create $block scan_lockup_${engine}_${slot}_q]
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
puts "scan: $stitched flops in [dict size $segments] segments, $lockups lockup latches between clocks, $joins at the serial joins"

# --------------------------------------------------------------------------
#  Serial-mode muxes and scan ports
# --------------------------------------------------------------------------
# A chain's mux drives its entry net and is moved to the chain's start.
# The ports go on the south edge straight below it, scan_in of the chain
# and scan_out of the chain before side by side, on free slots of the
# port pitch away from the other south ports.
set die_bottom [[$block getDieArea] yMin]
set port_pitch   [ord::microns_to_dbu $scan_port_pitch]
set track_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_vertical]]
set track_offset [lindex [$track_grid getGridX] 0]
set track_pitch  [expr {[lindex [$track_grid getGridX] 1] - $track_offset}]
set taken {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMin] == $die_bottom} {
        lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}

proc free_slot {x} {
    upvar #0 taken taken port_pitch pitch track_offset offset track_pitch track
    set x [expr {$offset + round(double($x - $offset) / $track) * $track}]
    for {set step 0} {1} {incr step} {
        foreach candidate [list [expr {$x + $step * $pitch}] [expr {$x - $step * $pitch}]] {
            set clear 1
            foreach other $taken {
                if {abs($other - $candidate) < $pitch} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend taken $candidate
                return $candidate
            }
        }
    }
}

proc place_scan_port {name x} {
    upvar #0 pin_layer_vertical layer
    place_pin -pin_name $name -layer $layer -location [list [ord::dbu_to_microns [free_slot $x]] 0] -force_to_die_boundary
}

dict for {chain start} $starts {
    if {$chain > 0} {
        place_scan_port "scan_out\[[expr {$chain - 1}]\]" [lindex $start 0]
    }
    place_scan_port "scan_in\[$chain\]" [lindex $start 0]
}
place_scan_port "scan_out\[[expr {$chains - 1}]\]" [lindex [flow::pin_xy [return_pin $engines [expr {$chains - 1}]]] 0]
puts "scan: [expr {2 * $chains}] scan ports placed below the chain ends"
global_connect
