# ==========================================================================
#  check_floorplan.tcl : placed design against floorplan and scan targets
# ==========================================================================

set level $::env(LEVEL)
source flow/$level/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# --------------------------------------------------------------------------
#  Items and open rows
# --------------------------------------------------------------------------
# An item fails unless signoff/pending lists its key, in which case it is
# open. A listed key whose item passes is a fault of the list.
set results {}

proc item {name passed figure} {
    global results level
    lappend results [list floorplan.$level.$name $passed $figure]
}

proc um {value} {
    ord::dbu_to_microns $value
}

proc layer_level {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# The limits file's value of a key under [routing].
proc routing_limit {key} {
    global level
    set in [open signoff/$level.limits.toml]
    set text [read $in]
    close $in
    if {![regexp "\\\[routing\\\]\[^\\\[\]*\\m$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
        error "check: signoff/$level.limits.toml has no routing $key"
    }
    return $value
}

proc overlaps {box lx ly ux uy} {
    expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}
}

proc standard_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Standard cells that intrude on a box grown by the halos, in microns.
proc intruders {box halo_x halo_y} {
    set grow_x [ord::microns_to_dbu $halo_x]
    set grow_y [ord::microns_to_dbu $halo_y]
    set lx [expr {[$box xMin] - $grow_x}]
    set ly [expr {[$box yMin] - $grow_y}]
    set ux [expr {[$box xMax] + $grow_x}]
    set uy [expr {[$box yMax] + $grow_y}]
    set found {}
    foreach inst [standard_cells] {
        if {[overlaps [$inst getBBox] $lx $ly $ux $uy]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# The edge of the die that a port's pin touches.
proc pin_edge {bterm} {
    global die
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == [$die yMax]} { return top }
            if {[$box yMin] == [$die yMin]} { return bottom }
            if {[$box xMin] == [$die xMin]} { return left }
            if {[$box xMax] == [$die xMax]} { return right }
        }
    }
    return none
}

proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    lsort -unique $layers
}

proc signal_ports {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend found $bterm
        }
    }
    return $found
}

# --------------------------------------------------------------------------
#  Scan chains
# --------------------------------------------------------------------------
# A chain is traced back from its end through scan flops (SI), lockup
# latches (D) and buffers, to the port, macro pin or cell that feeds it.
# A scan flop whose SI takes its own QN has not been stitched. The trace
# also gives the flops and latches that it passed, last first, and the cell
# where it ended.
proc driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list none ""]
}

proc trace_chain {net} {
    set flops 0
    set latches 0
    set passed {}
    for {set step 0} {$step < 100000} {incr step} {
        lassign [driver $net] kind what
        if {$kind ne "pin"} {
            return [list $flops $latches $kind $what $passed ""]
        }
        set inst [$what getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            return [list $flops $latches macro "[$inst getName]/[[$what getMTerm] getName]" $passed $inst]
        }
        switch -glob -- $master {
            SDF* {
                set scan_input [[$inst findITerm SI] getNet]
                if {$scan_input eq [[$inst findITerm QN] getNet]} {
                    return [list $flops $latches unstitched [$inst getName] $passed $inst]
                }
                incr flops
                lappend passed $inst
                set net $scan_input
            }
            DLL* - DHL* {
                incr latches
                lappend passed $inst
                set net [[$inst findITerm D] getNet]
            }
            *BUF* - *INV* - HB* {
                set net [[$inst findITerm A] getNet]
            }
            default {
                return [list $flops $latches cell "[$inst getName] ($master)" $passed $inst]
            }
        }
        if {$net eq "NULL"} {
            return [list $flops $latches open [$inst getName] $passed $inst]
        }
    }
    error "check: chain trace did not end"
}

# Whether a net comes from a pin through buffers, inverters and latches,
# as {reached latches}, the latches nearest the net first.
proc serial_route {net pin} {
    set latches {}
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        lassign [driver $net] kind what
        if {$kind ne "pin"} {
            return [list 0 {}]
        }
        if {$what eq $pin} {
            return [list 1 $latches]
        }
        set inst [$what getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            return [list 0 {}]
        }
        switch -glob -- $master {
            DLL* - DHL* {
                lappend latches $inst
                set net [[$inst findITerm D] getNet]
            }
            *BUF* - *INV* - HB* {
                set net [[$inst findITerm A] getNet]
            }
            default {
                return [list 0 {}]
            }
        }
    }
    return [list 0 {}]
}

# The clock port that reaches a net through buffers, inverters and clock
# gates.
proc net_clock {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        lassign [driver $net] kind what
        if {$kind ne "pin"} {
            return ""
        }
        set inst [$what getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc chain_lengths_ok {name lengths most} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    item $name/longest [expr {$longest <= $most}] "longest $longest flops, at most $most"
    item $name/balance [expr {$longest > 0 && $shortest >= 0.9 * $longest}] \
        "shortest $shortest against longest $longest, within 10%"
}

# Flops that stay out of the chains are those with no scan twin in the kit.
proc flop_census {} {
    set scan 0
    set plain {}
    foreach inst [standard_cells] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            incr scan
        } elseif {[string match DFF* $master] || [string match ASYNC_DFF* $master]} {
            dict incr plain $master
        }
    }
    list $scan $plain
}

# --------------------------------------------------------------------------
#  Engine partition
# --------------------------------------------------------------------------
if {$level eq "rimu_engine"} {
    set top_layer [routing_limit top_layer]

    # Settings
    item settings/utilization [expr {$target_utilization == 0.46}] "target_utilization $target_utilization, 0.46 specified"
    item settings/aspect [expr {$max_aspect <= 1.5}] "max_aspect $max_aspect, at most 1.5"
    item settings/pin_layers [expr {[layer_level $pin_layer_vertical] <= [layer_level $top_layer] &&
                                    [layer_level $pin_layer_horizontal] <= [layer_level $top_layer]}] \
        "pins on $pin_layer_horizontal and $pin_layer_vertical, top layer $top_layer"

    # Utilization: cells, taps and macros over the core. Repair after sizing
    # may add up to 3 points.
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $used / $core_area}]
    item utilization [expr {abs($utilization - 46.0) <= 3.0}] [format "%.1f%%, 46%% +- 3" $utilization]

    set aspect [expr {max([$core dx], [$core dy]) / double(min([$core dx], [$core dy]))}]
    item aspect [expr {$aspect <= 1.5}] [format "%.3f, at most 1.5" $aspect]

    # Macros: count, orientation, fixed, and the two columns on their edges
    set faults {}
    set counts {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        dict incr counts $master
        if {[dict exists $macro_orientation $master] && [$inst getOrient] ne [dict get $macro_orientation $master]} {
            lappend faults "[$inst getName] [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "[$inst getName] [$inst getPlacementStatus]"
        }
        set box [$inst getBBox]
        if {$master eq $post_master && [um [expr {[$box xMin] - [$core xMin]}]] > 1.0} {
            lappend faults "[$inst getName] off the west edge"
        }
        if {$master eq $msg_master && [um [expr {[$core xMax] - [$box xMax]}]] > 1.0} {
            lappend faults "[$inst getName] off the east edge"
        }
    }
    set expected [dict create $post_master 4 $msg_master 3 $sched_master 1]
    foreach master [dict keys $expected] {
        if {![dict exists $counts $master] || [dict get $counts $master] != [dict get $expected $master]} {
            lappend faults "$master count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]"
        }
    }
    item macros [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {, }] : "4 posterior west, 3 message east, 1 schedule, as oriented"}]

    # Keep-outs round every macro
    set faults {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach name [intruders [$inst getBBox] $halo_pin_side $halo_other_side] {
                lappend faults "$name at [$inst getName]"
            }
        }
    }
    item keepouts [expr {![llength $faults]}] \
        "[llength $faults] cells inside the halos ($halo_pin_side x $halo_other_side um)[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {, }]" : ""}]"

    # Rows long enough for taps
    set short {}
    foreach row [$block getRows] {
        if {[um [[$row getBBox] dx]] < 14.0} {
            lappend short [$row getName]
        }
    }
    item rows [expr {![llength $short]}] "[llength $short] row pieces under 14 um"

    # Pins: every signal port on the north edge, on layers up to the top one
    set faults {}
    foreach bterm [signal_ports] {
        if {[pin_edge $bterm] ne "top"} {
            lappend faults "[$bterm getName] [pin_edge $bterm]"
        }
    }
    item pins [expr {![llength $faults]}] "[llength $faults] ports off the north edge[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {, }]" : ""}]"

    set faults {}
    foreach bterm [$block getBTerms] {
        foreach layer [pin_layers $bterm] {
            if {[layer_level $layer] > [layer_level $top_layer]} {
                lappend faults "[$bterm getName] $layer"
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [layer_level [[$box getTechLayer] getName]] > [layer_level $top_layer]} {
                    lappend faults "[$net getName] [[$box getTechLayer] getName]"
                }
            }
        }
    }
    item layers [expr {![llength $faults]}] "[llength [lsort -unique $faults]] shapes above $top_layer"

    # Scan flops and chains
    lassign [flop_census] scan plain
    item scan_flops [expr {![dict size $plain]}] "$scan scan flops, plain: [expr {[dict size $plain] ? $plain : "none"}]"

    set lengths {}
    set faults {}
    set record {}
    set chains [llength [lsearch -all -glob [lmap bterm [signal_ports] {$bterm getName}] scan_out*]]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [$block findBTerm "scan_out\[$chain\]"]
        lassign [trace_chain [$end getNet]] flops latches kind what
        lappend lengths $flops
        lappend record "$chain $flops"
        if {$kind ne "port" || $what ne "scan_in\[$chain\]"} {
            lappend faults "chain $chain ends at $kind $what after $flops flops"
        } elseif {$latches != 1} {
            lappend faults "chain $chain has $latches lockup latches, 1 planned"
        }
    }
    item chains [expr {$chains == 3 && ![llength $faults]}] \
        "$chains chains[expr {[llength $faults] ? ": [join $faults {; }]" : ", each from scan_in to scan_out through one lockup latch"}]"
    chain_lengths_ok chains $lengths 2800

    if {[info exists ::env(CHAIN_RECORD)]} {
        set out [open $::env(CHAIN_RECORD) w]
        puts $out [join $record \n]
        close $out
    }
}

# --------------------------------------------------------------------------
#  Top level
# --------------------------------------------------------------------------
if {$level eq "rimu_bpd"} {
    set top_layer [routing_limit top_layer]
    set supply_layer [routing_limit top_supply_layer]

    # Settings
    item settings/channels [expr {$channel_width <= 12.0 && $spine_height <= 12.0}] \
        "channel $channel_width um, spine $spine_height um, at most 12"
    item settings/aspect [expr {$die_aspect == 2.0}] "die_aspect $die_aspect, 2:1 specified"
    item settings/layers [expr {$max_signal_layer eq $top_layer}] "signals up to $max_signal_layer, $top_layer specified"

    set aspect [expr {[$die dx] / double([$die dy])}]
    item aspect [expr {abs($aspect - 2.0) <= 0.002}] [format "%.4f, 2:1" $aspect]

    # Engines: two rows of four, engine e in column e mod 4 and row e div 4,
    # the north row mirrored, all fixed
    set engines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $engine_master} {
            lappend engines [engine_number $inst] $inst
        }
    }
    set faults {}
    if {[dict size $engines] != 8} {
        lappend faults "[dict size $engines] engines"
    }
    set rows {0 {} 1 {}}
    dict for {number inst} $engines {
        set row [expr {$number / 4}]
        dict lappend rows $row $inst
        if {[$inst getOrient] ne [dict get $engine_orientation $row]} {
            lappend faults "engine $number [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "engine $number [$inst getPlacementStatus]"
        }
    }
    set channels {}
    dict for {row members} $rows {
        set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
        foreach inst $ordered column {0 1 2 3} {
            if {$inst ne "" && [engine_number $inst] % 4 != $column} {
                lappend faults "engine [engine_number $inst] in column $column"
            }
        }
        foreach left [lrange $ordered 0 end-1] right [lrange $ordered 1 end] {
            lappend channels [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        }
        if {[llength $ordered] && [[[lindex $ordered 0] getBBox] yMin] != [[[lindex $ordered end] getBBox] yMin]} {
            lappend faults "row $row not level"
        }
    }
    set south [lindex [dict get $rows 0] 0]
    set north [lindex [dict get $rows 1] 0]
    if {$south ne "" && $north ne "" && [[$south getBBox] yMin] >= [[$north getBBox] yMin]} {
        lappend faults "row 1 not north of row 0"
    }
    item engines [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {, }] : "8 engines in two rows of four, north row MX"}]

    set spine [expr {$south ne "" && $north ne "" ? [um [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]] : 0}]
    set widest [tcl::mathfunc::max 0 {*}$channels]
    item channels [expr {[llength $channels] == 6 && $widest <= 12.0 + 1e-6 && $spine > 0 && $spine <= 12.0 + 1e-6}] \
        [format "widest channel %.3f um, spine %.3f um, at most 12" $widest $spine]

    # Keep-outs: the engine halos, the channels between engine columns, and
    # no supply metal of the top below M7 over an engine
    set faults {}
    dict for {number inst} $engines {
        foreach name [intruders [$inst getBBox] $engine_halo $engine_halo] {
            lappend faults "$name at engine $number"
        }
    }
    dict for {row members} $rows {
        if {![llength $members]} {
            continue
        }
        set low [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]]
        set high [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]]
        set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
        foreach left [lrange $ordered 0 end-1] right [lrange $ordered 1 end] {
            foreach inst [standard_cells] {
                if {[overlaps [$inst getBBox] [[$left getBBox] xMax] $low [[$right getBBox] xMin] $high]} {
                    lappend faults "[$inst getName] in a channel"
                }
            }
        }
    }
    set m7 [layer_level M7]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [layer_level [[$box getTechLayer] getName]] >= $m7} {
                    continue
                }
                dict for {number inst} $engines {
                    set outline [$inst getBBox]
                    if {[overlaps $box [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]} {
                        lappend faults "[$net getName] [[$box getTechLayer] getName] over engine $number"
                        break
                    }
                }
            }
        }
    }
    item keepouts [expr {![llength $faults]}] \
        "[llength $faults] intrusions[expr {[llength $faults] ? ": [join [lrange [lsort -unique $faults] 0 4] {, }]" : ""}]"

    # Pins: syndromes west, corrections east, the rest south, clk at the
    # centre of the south edge
    set faults {}
    foreach bterm [signal_ports] {
        set name [$bterm getName]
        set edge [pin_edge $bterm]
        switch -glob -- $name {
            syn_*   { set planned left }
            corr_*  { set planned right }
            default { set planned bottom }
        }
        if {$edge ne $planned} {
            lappend faults "$name $edge"
        }
    }
    set clock [$block findBTerm clk]
    set clock_x [um [[lindex [[lindex [$clock getBPins] 0] getBoxes] 0] xMin]]
    if {abs($clock_x - [um [$die dx]] / 2.0) > 5.0} {
        lappend faults [format "clk at x %.2f um" $clock_x]
    }
    item pins [expr {![llength $faults]}] "[llength $faults] ports off their edges[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {, }]" : ""}]"

    # Layers: signal pins up to the top signal layer, supply pins on the
    # supply layer, supply metal no higher
    set faults {}
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach layer [pin_layers $bterm] {
            if {$supply ? $layer ne $supply_layer : [layer_level $layer] > [layer_level $top_layer]} {
                lappend faults "[$bterm getName] $layer"
            }
        }
    }
    item layers [expr {![llength $faults]}] "[llength $faults] pins off their layers (signals to $top_layer, supplies on $supply_layer)"

    # Scan flops and chains: each engine chain is fed by one top segment
    # Plain flops are those with no scan twin in the kit and those on a
    # clock that stays still in shift.
    lassign [flop_census] scan plain
    set faults {}
    set kept {}
    foreach inst [standard_cells] {
        set master [[$inst getMaster] getName]
        if {![string match DFF* $master] && ![string match ASYNC_DFF* $master]} {
            continue
        }
        set clock [clock_port $inst]
        dict incr kept $clock
        if {[flow::scan_master $master] ne "" && $clock ni $unscanned_clocks} {
            lappend faults "[$inst getName] on $clock"
        }
    }
    item scan_flops [expr {![llength $faults]}] \
        "$scan scan flops, kept plain by clock: [expr {[dict size $kept] ? $kept : "none"}][expr {[llength $faults] ? ", unscanned: [join [lrange $faults 0 4] {, }]" : ""}]"

    set engine_chains {}
    if {[info exists ::env(ENGINE_CHAINS)] && [file exists $::env(ENGINE_CHAINS)]} {
        set in [open $::env(ENGINE_CHAINS)]
        foreach line [split [string trim [read $in]] \n] {
            dict set engine_chains {*}$line
        }
        close $in
    }
    set ports [llength [lsearch -all -glob [lmap bterm [signal_ports] {$bterm getName}] scan_in*]]
    set lengths {}
    set faults {}
    dict for {number inst} $engines {
        for {set chain 0} {$chain < 3} {incr chain} {
            set pin [$inst findITerm "scan_in\[$chain\]"]
            lassign [trace_chain [$pin getNet]] flops latches kind what
            if {$kind eq "unstitched" || $flops == 0} {
                lappend faults "engine $number chain $chain has no top segment"
            }
            if {![dict exists $engine_chains $chain]} {
                lappend faults "engine chain $chain length unknown"
                continue
            }
            if {[dict get $engine_chains $chain] == 0} {
                lappend faults "engine chain $chain not stitched"
            }
            lappend lengths [expr {$flops + [dict get $engine_chains $chain]}]
        }
    }
    item chains [expr {$ports <= 26 && ![llength $faults]}] \
        "$ports chains at the boundary, at most 26[expr {[llength $faults] ? ": [join [lrange [lsort -unique $faults] 0 4] {; }]" : ""}]"
    if {[llength $lengths]} {
        chain_lengths_ok chains $lengths 2800
    } else {
        item chains/longest 0 "no chain traced"
        item chains/balance 0 "no chain traced"
    }

    # Serial joins: with SERIAL set, chain k > 0 takes engine chain k - 1
    # through its serial-mode mux. Between the engine's scan_out pin and the
    # first flop of the segment (or the next engine, where it is empty)
    # there must be exactly one lockup latch, open while the clock is low,
    # on the clock of the engine that drives the join. Every mux input that
    # the engine drives must pass it.
    set faults {}
    set joins 0
    set farthest 0.0
    set per_engine $scan_chains_per_engine
    set chains [expr {[dict size $engines] * $per_engine}]
    for {set chain 1} {$chain < $chains} {incr chain} {
        set engine [dict get $engines [expr {$chain / $per_engine}]]
        set upstream [dict get $engines [expr {($chain - 1) / $per_engine}]]
        set upstream_pin [$upstream findITerm "scan_out\[[expr {($chain - 1) % $per_engine}]\]"]
        set launch [net_clock [[$upstream findITerm clk] getNet]]
        lassign [trace_chain [[$engine findITerm "scan_in\[[expr {$chain % $per_engine}]\]"] getNet]] \
            flops latches kind what passed mux
        if {$kind ne "cell"} {
            lappend faults "chain $chain: starts at $kind $what, not at its mux"
            continue
        }

        # Latches after the mux, up to the first flop
        set found {}
        set first ""
        foreach inst [lreverse $passed] {
            if {[string match SDF* [[$inst getMaster] getName]]} {
                set first $inst
                break
            }
            lappend found $inst
        }

        # Latches on each mux input that the engine drives
        set routes {}
        foreach iterm [$mux getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            lassign [serial_route [$iterm getNet] $upstream_pin] reached route
            if {$reached} {
                lappend routes $route
            }
        }
        if {![llength $routes]} {
            lappend faults "chain $chain: $what is not fed from [$upstream getName]/scan_out"
            continue
        }
        incr joins
        set label [expr {$first eq "" ? "[$engine getName]/scan_in" : "[$first getName] ([clock_port $first])"}]
        if {[llength [lsort -unique $routes]] > 1} {
            lappend faults "chain $chain: the inputs of $what from [$upstream getName] pass different latches"
            continue
        }
        set found [concat $found [lindex $routes 0]]
        if {![llength $found]} {
            set crossing [expr {$first ne "" && [clock_port $first] ne $launch ? ", a $launch to [clock_port $first] crossing" : ""}]
            lappend faults "chain $chain: no lockup latch before $label$crossing"
            continue
        }
        if {[llength $found] > 1} {
            lappend faults "chain $chain: [llength $found] latches before $label"
            continue
        }
        set latch [lindex $found 0]
        set master [[$latch getMaster] getName]
        set clock [net_clock [[$latch findITerm CLK] getNet]]
        if {![string match DLL* $master]} {
            lappend faults "chain $chain: [$latch getName] is $master, open while the clock is high"
        }
        if {$clock ne $launch} {
            lappend faults "chain $chain: [$latch getName] is on [expr {$clock eq "" ? "no clock" : $clock}], the join is launched on $launch"
        }
        lassign [flow::centre $latch] lx ly
        lassign [flow::centre $mux] mx my
        set farthest [expr {max($farthest, [um [expr {abs($lx - $mx) + abs($ly - $my)}]])}]
    }
    set expected [expr {$chains - 1}]
    foreach fault $faults {
        puts "serial join: $fault"
    }
    if {[llength $faults]} {
        set crossings [lsearch -all -inline $faults {*crossing*}]
        set shown [concat $crossings [lsearch -all -inline -not $faults {*crossing*}]]
        set chains_hit [lsort -integer -unique [lmap fault $faults {lindex [regexp -inline {^chain (\d+)} $fault] 1}]]
        set figure "[llength $faults] faults at [llength $chains_hit] of $expected joins (chains [join $chains_hit ,]): [join [lrange $shown 0 3] {; }][expr {[llength $shown] > 4 ? "; [expr {[llength $shown] - 4}] more" : ""}]"
    } else {
        set figure [format "%d joins, each through a low-transparent lockup latch on the engine's clock, at most %.1f um from its mux" $joins $farthest]
    }
    item serial_joins [expr {$joins == $expected && $expected > 0 && ![llength $faults]}] $figure
}

# --------------------------------------------------------------------------
#  Verdict
# --------------------------------------------------------------------------
set open_rows {}
if {[file exists signoff/pending]} {
    set in [open signoff/pending]
    foreach line [split [read $in] \n] {
        if {[regexp "^(floorplan\\.$level\\.\\S+)\\s+(.*)$" $line -> key reason]} {
            dict set open_rows $key $reason
        }
    }
    close $in
}

if {![llength $results]} {
    error "check: no item for level $level"
}
set passed 0
set failed 0
set opened 0
foreach result $results {
    lassign $result key ok figure
    if {$ok} {
        set verdict PASS
        incr passed
        if {[dict exists $open_rows $key]} {
            set verdict FAIL
            set figure "$figure; signoff/pending lists it, but it passes"
            incr passed -1
            incr failed
        }
    } elseif {[dict exists $open_rows $key]} {
        set verdict OPEN
        incr opened
    } else {
        set verdict FAIL
        incr failed
    }
    puts [format "%-4s  %-40s %s" $verdict $key $figure]
}
foreach key [dict keys $open_rows] {
    if {$key ni [lmap result $results {lindex $result 0}]} {
        puts [format "FAIL  %-40s signoff/pending lists an item that does not exist" $key]
        incr failed
    }
}
puts "check_floorplan $level: $passed passed, $failed failed, $opened open"
if {$failed} {
    error "check_floorplan: $failed items failed"
}
