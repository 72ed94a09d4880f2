# ==========================================================================
# flow.tcl : shared procedures of the layout flow
# ==========================================================================

namespace eval flow {}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
proc flow::read_kit {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    if {[info exists ::env(DONT_USE)]} {
        set_dont_use $::env(DONT_USE)
    }
}

# Reading the constraints is checked: any warning that the file gives, such
# as a name that matches nothing, stops the stage.
proc flow::read_constraints {sdc {mode ""}} {
    utl::redirectStringBegin
    if {$mode eq ""} {
        set failed [catch {read_sdc $sdc} message]
    } else {
        set ::env(RIMU_MODE) $mode
        set failed [catch {read_sdc -mode $mode $sdc} message]
    }
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        error "constraints: $sdc does not read: $message"
    }
    # With several modes the timer notes that a command without a scene
    # takes the first one, and that a new mode has no scene until
    # flow::read_modes gives it its own. The fast corner's libraries lack a
    # few arcs of the slow ones (STA-1122), which shows when the first
    # constraint links them. At the top, one net that feeds a pin of two
    # engines (a column's shared bus) draws a note on the engines' model
    # (STA-3792) once the tree is timed. None of these is a fault of the
    # file.
    set faults [lsearch -all -inline -regexp [split $log "\n"] {(?i)warning|error}]
    set faults [lsearch -all -inline -not -regexp $faults {STA-(1122|1556|3373|3792)}]
    if {[llength $faults]} {
        error "constraints: $sdc gives [llength $faults] warnings:\n[join $faults \n]"
    }
    source $::env(RC_FILE)
}

proc flow::load_stage {stage} {
    flow::read_kit
    read_db $::env(BUILD_DIR)/$stage.odb
    flow::read_constraints $::env(SDC_FILE)
}

proc flow::save_stage {stage} {
    write_db $::env(BUILD_DIR)/$stage.odb
}

# --------------------------------------------------------------------------
# Modes and corners
# --------------------------------------------------------------------------
# From the clock tree on, a stage is timed in several modes at the slow and
# fast corners at once, one scene each (func_slow, shift_fast and so on), so
# that every repair sees setup and hold in each mode at both corners. The
# macros have one typical view, which serves both corners.
set flow::corners {slow fast}

proc flow::corner_libs {corner} {
    dict get [dict create slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner
}

proc flow::read_kit_corners {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    define_corners {*}$flow::corners
    foreach corner $flow::corners {
        foreach lib [flow::corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $::env(DONT_USE)
}

# The first mode takes the corners' own scenes; each further mode gets a
# scene a corner. With the tree built, the port budgets count from the
# registers' mean clock arrival, as the constraints' helper gives it.
proc flow::read_modes {modes} {
    set first [lindex $modes 0]
    foreach mode $modes {
        flow::read_constraints $::env(SDC_FILE) $mode
        if {$mode ne $first} {
            foreach corner $flow::corners {
                define_scene ${mode}_$corner -mode $mode -liberty [flow::corner_libs $corner]
            }
        }
    }
    set scenes [llength [get_scenes]]
    if {$scenes != [llength $modes] * [llength $flow::corners]} {
        error "timing: $scenes scenes for the modes $modes"
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach mode $modes {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
        set_mode $first
    }
}

proc flow::load_scenes {stage modes} {
    flow::read_kit_corners
    read_db $::env(BUILD_DIR)/$stage.odb
    set ::clock_tree_built 1
    flow::read_modes $modes
}

# Worst slack of one scene: setup over the flops, macros and outputs (the
# FIFO latches borrow), hold over every end.
proc flow::scene_slack {scene side} {
    if {$side eq "max"} {
        set paths [find_timing_paths -path_delay max -to [flow::edge_ends] -scenes $scene \
                       -group_path_count 1 -sort_by_slack]
    } else {
        set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} {
        error "timing: no $side path in scene $scene"
    }
    sta::format_time [[lindex $paths 0] slack] 1
}

# Setup and hold of every scene, and the clock tree's figures, into the
# stage's metrics.
proc flow::report_scenes {stage} {
    set dir $::env(REPORT_DIR)
    set out [open $dir/$stage.metrics a]
    foreach scene [lsort [lmap s [get_scenes] {get_name $s}]] {
        puts $out [format "%-18s %s" setup_${scene}_ps [flow::scene_slack $scene max]]
        puts $out [format "%-18s %s" hold_${scene}_ps [flow::scene_slack $scene min]]
        report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 1 \
            > $dir/${stage}_hold_${scene}.rpt
        report_checks -path_delay max -to [flow::edge_ends] -scenes $scene -group_path_count 10 \
            -fields {slew cap fanout} -digits 1 > $dir/${stage}_setup_${scene}.rpt
    }
    puts $out [format "%-18s %s" hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 1]]
    close $out
    report_clock_skew -digits 1 > $dir/${stage}_clock_skew.rpt
    report_clock_latency -digits 1 > $dir/${stage}_clock_latency.rpt
    puts [flow::read_file $dir/$stage.metrics]
    puts [flow::read_file $dir/${stage}_clock_skew.rpt]
    puts [flow::read_file $dir/${stage}_clock_latency.rpt]
}

proc flow::read_metrics {stage} {
    set metrics [dict create]
    foreach line [split [flow::read_file $::env(REPORT_DIR)/$stage.metrics] "\n"] {
        if {[llength $line] == 2} {
            dict set metrics {*}$line
        }
    }
    return $metrics
}

proc flow::add_metrics {stage pairs} {
    set out [open $::env(REPORT_DIR)/$stage.metrics a]
    foreach {key value} $pairs {
        puts $out [format "%-18s %s" $key $value]
    }
    close $out
}

# A full global route, whose overflow is the total of the router's final
# congestion table. A route that prints no such table is a fault.
proc flow::global_route {args} {
    utl::redirectStringBegin
    set failed [catch {::global_route {*}$args} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        error "route: $message"
    }
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
        error "route: the global route printed no congestion table"
    }
    puts "route: overflow $overflow"
    return $overflow
}

# Violations left by the detailed router, and antenna violations.
proc flow::report_routing {stage report antennas} {
    if {![file exists $report]} {
        error "route: no violation report $report"
    }
    set markers [regexp -all -line {^violation type:} [flow::read_file $report]]
    flow::add_metrics $stage [list drc $markers antennas $antennas]
    puts "route: $markers violations, $antennas antenna violations"
}

# Driver of each macro clock pin and the driver's fanout, so that a macro
# on a tree of its own would show.
proc flow::report_macro_clocks {pins} {
    foreach {master names} $pins {
        foreach inst [flow::macros $master] {
            foreach name $names {
                set net [[$inst findITerm $name] getNet]
                set drivers [lmap iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    $iterm getInst
                }]
                if {[llength $drivers] != 1} {
                    error "clock: [$inst getName]/$name has [llength $drivers] drivers"
                }
                set driver [lindex $drivers 0]
                set fanout [expr {[llength [$net getITerms]] - 1}]
                puts "clock: [$inst getName]/$name driven by [$driver getName] ([[$driver getMaster] getName]), fanout $fanout"
            }
        }
    }
}

# --------------------------------------------------------------------------
# Layout tool extras
# --------------------------------------------------------------------------
# Options and steps that the layout tool has beyond OpenROAD's stand in the
# tool layer, which LAYOUT_EXTRAS names. flow::extra_args gives a step's
# extra options, and flow::extra runs a step of the tool's own; without the
# file both give nothing.
if {[info exists ::env(LAYOUT_EXTRAS)] && [info commands ::extras::loaded] eq ""} {
    source $::env(LAYOUT_EXTRAS)
}

proc flow::extra_args {step args} {
    if {[info commands ::extras::${step}_args] eq ""} {
        return {}
    }
    ::extras::${step}_args {*}$args
}

proc flow::extra {step args} {
    if {[info commands ::extras::$step] eq ""} {
        return 0
    }
    ::extras::$step {*}$args
    return 1
}

# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------
proc flow::snap {value grid} {
    expr {round(double($value) / $grid) * $grid}
}

proc flow::snap_down {value grid} {
    expr {floor(double($value) / $grid + 1e-9) * $grid}
}

proc flow::macros {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Instances of a master, checked against the count and name pattern that
# the floorplan expects.
proc flow::expect_macros {master count pattern} {
    set found [flow::macros $master]
    if {[llength $found] != $count} {
        error "floorplan: [llength $found] instances of $master, $count expected"
    }
    foreach inst $found {
        if {![string match $pattern [$inst getName]]} {
            error "floorplan: [$inst getName] of $master does not match $pattern"
        }
    }
    return $found
}

proc flow::cell_area {inst} {
    set master [$inst getMaster]
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------
# ASAP7 has a scan twin for each rising-edge flop with QN: DFFHQNxN becomes
# SDFHxN of the same threshold. SE takes scan_en. Until the chains are
# stitched, SI takes the flop's own QN, which loads it about as a chain
# ordered by placement will.
proc flow::scan_master {name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    return ""
}

# The scan twin has two pins more, so the flop is replaced by a new
# instance under the same name rather than swapped in place.
proc flow::replace_flop {inst master enable} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" && $pin eq "QN"} {
            set net [odb::dbNet_create $block ${name}_qn]
        }
        if {$net eq "NULL"} {
            error "scan: $name has no net on $pin"
        }
        dict set nets $pin $net
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect [dict get $nets QN]
}

proc flow::swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet $scan_enable]
    if {$enable eq "NULL"} {
        error "scan: no net $scan_enable"
    }

    set swapped 0
    set refused {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match DFF* $name] && ![string match SDF* $name]} {
            continue
        }
        set scan [flow::scan_master $name]
        if {$scan eq ""} {
            if {![string match SDF* $name]} {
                lappend refused "[$inst getName] ($name)"
            }
            continue
        }
        flow::replace_flop $inst [$db findMaster $scan] $enable
        incr swapped
    }
    if {[llength $refused]} {
        error "scan: flops without a scan twin: [join [lrange $refused 0 9] {, }]"
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# The scan flops are stitched by their placed location into chains of equal
# length. Chain k takes the k-th strip of the core from the west, runs south
# through the strip's west half and back north through its east half, so
# that both of its ends lie near the north edge, where the scan pins are.
# Within a half the flops are taken in bands of band_height, in alternate
# directions. Each chain is entered through a lockup latch, open while the
# clock is low, so that a top flop clocked earlier than the engine cannot
# race into the first flop.
# A net left with its driver alone goes, and the tie cell that drove it.
proc flow::remove_unloaded {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        return
    }
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

proc flow::chain_order {flops band_height direction} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {int($y / $band_height)}]
        if {$direction eq "south"} {
            set band [expr {-$band}]
        }
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc flow::stitch_chains {count lockup_master band_height} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops [list [lindex [$inst getLocation] 0] $inst]
        }
    }
    set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
    set total [llength $flops]

    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $flops $first $last]
        set half  [expr {[llength $strip] / 2}]
        set order [concat \
            [flow::chain_order [lrange $strip 0 [expr {$half - 1}]] $band_height south] \
            [flow::chain_order [lrange $strip $half end] $band_height north]]

        # Entry: scan_in, then the lockup latch
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            error "scan: no port scan_in\[$chain\]"
        }
        set input [$port getNet]
        if {$input eq "NULL"} {
            set input [odb::dbNet_create $block "scan_in\[$chain\]"]
            $port connect $input
        }
        set head [lindex $order 0]
        set lockup [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$chain]
        [$lockup findITerm D] connect $input
        [$lockup findITerm CLK] connect [[$head findITerm CLK] getNet]
        set link [odb::dbNet_create $block scan_lockup_${chain}_q]
        [$lockup findITerm Q] connect $link
        $lockup setLocation {*}[$head getLocation]
        $lockup setPlacementStatus PLACED

        # Flop to flop, QN to SI
        foreach flop $order {
            [$flop findITerm SI] connect $link
            set link [[$flop findITerm QN] getNet]
        }

        # Exit: the driver of scan_out takes the last QN in place of its
        # constant.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set drivers {}
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        set buffer [lindex $drivers 0]
        if {[llength $drivers] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
            error "scan: scan_out\[$chain\] is not driven by one buffer"
        }
        set constant [[$buffer findITerm A] getNet]
        [$buffer findITerm A] connect $link
        flow::remove_unloaded $constant
        puts "scan: chain $chain of [llength $order] flops"
    }
}

# --------------------------------------------------------------------------
# Chain order on the legal placement
# --------------------------------------------------------------------------
# The timed placement that follows the first stitch moves most flops away
# from their chain neighbours, so the chains are stitched again on the legal
# placement. The flops are shared out west to east as at the first stitch,
# and each chain runs from its lockup latch to its scan_out buffer along a
# short path: nearest neighbour first, then 2-opt moves towards each flop's
# nearest neighbours. SI takes the previous flop's QN net directly, and the
# buffers that repair put in front of SI pins alone go.
proc flow::pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    list $x $y
}

proc flow::centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest neighbours of each point by a grid of buckets
proc flow::neighbours {points count bucket} {
    set grid [dict create]
    set index 0
    foreach point $points {
        lassign $point x y
        dict lappend grid [list [expr {$x / $bucket}] [expr {$y / $bucket}]] $index
        incr index
    }
    set lists {}
    foreach point $points {
        lassign $point x y
        set column [expr {$x / $bucket}]
        set row [expr {$y / $bucket}]
        for {set reach 1} {1} {incr reach} {
            set near {}
            for {set i -$reach} {$i <= $reach} {incr i} {
                for {set j -$reach} {$j <= $reach} {incr j} {
                    set key [list [expr {$column + $i}] [expr {$row + $j}]]
                    if {[dict exists $grid $key]} {
                        foreach other [dict get $grid $key] {
                            lassign [lindex $points $other] u v
                            lappend near [list [expr {abs($u - $x) + abs($v - $y)}] $other]
                        }
                    }
                }
            }
            if {[llength $near] > $count || $reach > 8} {
                break
            }
        }
        lappend lists [lmap entry [lrange [lsort -integer -index 0 $near] 1 $count] {lindex $entry 1}]
    }
    return $lists
}

# Order of the points between a fixed first and last point
proc flow::short_path {points first last} {
    set all [concat [list $first] $points [list $last]]
    set end [expr {[llength $all] - 1}]
    foreach point $all {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }

    # Nearest neighbour
    set path [list 0]
    set open [lrange [lsearch -all $all *] 1 end-1]
    set here 0
    while {[llength $open]} {
        set best -1
        set distance inf
        set x [lindex $xs $here]
        set y [lindex $ys $here]
        foreach candidate $open {
            set d [expr {abs([lindex $xs $candidate] - $x) + abs([lindex $ys $candidate] - $y)}]
            if {$d < $distance} {
                set distance $d
                set best $candidate
            }
        }
        lappend path $best
        set open [lsearch -all -inline -not -exact $open $best]
        set here $best
    }
    lappend path $end

    # 2-opt: edges (a, b) and (c, d) become (a, c) and (b, d)
    set near [flow::neighbours $all 12 [ord::microns_to_dbu 3.0]]
    for {set i 0} {$i <= $end} {incr i} {
        set position([lindex $path $i]) $i
    }
    for {set pass 0} {$pass < 50} {incr pass} {
        set moves 0
        for {set i 0} {$i < $end - 1} {incr i} {
            set a [lindex $path $i]
            set b [lindex $path [expr {$i + 1}]]
            set ab [expr {abs([lindex $xs $a] - [lindex $xs $b]) + abs([lindex $ys $a] - [lindex $ys $b])}]
            foreach c [lindex $near $a] {
                set j $position($c)
                if {$j <= $i + 1 || $j >= $end} {
                    continue
                }
                set d [lindex $path [expr {$j + 1}]]
                set cd [expr {abs([lindex $xs $c] - [lindex $xs $d]) + abs([lindex $ys $c] - [lindex $ys $d])}]
                set ac [expr {abs([lindex $xs $a] - [lindex $xs $c]) + abs([lindex $ys $a] - [lindex $ys $c])}]
                set bd [expr {abs([lindex $xs $b] - [lindex $xs $d]) + abs([lindex $ys $b] - [lindex $ys $d])}]
                if {$ac + $bd < $ab + $cd} {
                    set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] [lrange $path [expr {$j + 1}] end]]
                    for {set k [expr {$i + 1}]} {$k <= $j} {incr k} {
                        set position([lindex $path $k]) $k
                    }
                    incr moves
                    break
                }
            }
        }
        if {!$moves} {
            break
        }
    }

    # 2-opt of each long edge against every other edge. The neighbour lists
    # can't remove an edge whose ends have no near point in common, such
    # as the run back to a fixed last point that nearest neighbour leaves.
    set long [ord::microns_to_dbu 10.0]
    for {set pass 0} {$pass < 20} {incr pass} {
        set moves 0
        for {set i 0} {$i < $end} {incr i} {
            set a [lindex $path $i]
            set b [lindex $path [expr {$i + 1}]]
            set ab [expr {abs([lindex $xs $a] - [lindex $xs $b]) + abs([lindex $ys $a] - [lindex $ys $b])}]
            if {$ab < $long} {
                continue
            }
            set best -1
            set best_gain 0
            for {set j 0} {$j < $end} {incr j} {
                if {abs($j - $i) < 2} {
                    continue
                }
                set c [lindex $path $j]
                set d [lindex $path [expr {$j + 1}]]
                set gain [expr {$ab + abs([lindex $xs $c] - [lindex $xs $d]) + abs([lindex $ys $c] - [lindex $ys $d])
                                - abs([lindex $xs $a] - [lindex $xs $c]) - abs([lindex $ys $a] - [lindex $ys $c])
                                - abs([lindex $xs $b] - [lindex $xs $d]) - abs([lindex $ys $b] - [lindex $ys $d])}]
                if {$gain > $best_gain} {
                    set best $j
                    set best_gain $gain
                }
            }
            if {$best >= 0} {
                set first [expr {min($i, $best) + 1}]
                set last  [expr {max($i, $best)}]
                set path [concat [lrange $path 0 [expr {$first - 1}]] [lreverse [lrange $path $first $last]] [lrange $path [expr {$last + 1}] end]]
                incr moves
            }
        }
        if {!$moves} {
            break
        }
    }

    set length 0
    for {set i 0} {$i < $end} {incr i} {
        set a [lindex $path $i]
        set b [lindex $path [expr {$i + 1}]]
        incr length [expr {abs([lindex $xs $a] - [lindex $xs $b]) + abs([lindex $ys $a] - [lindex $ys $b])}]
    }
    list $path $length $near
}

# The wire that joins a flop's SI to the chain runs from the nearest pin of
# the previous flop's QN net, which its functional loads already spread. The
# path is therefore refined by moving single flops between two others where
# that shortens the sum of those distances. outputs holds the pins of each
# point's output net, inputs each point's input pin.
proc flow::attach {outputs inputs from to} {
    lassign [lindex $inputs $to] x y
    set best inf
    foreach pin [lindex $outputs $from] {
        set d [expr {abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y)}]
        if {$d < $best} {
            set best $d
        }
    }
    return $best
}

proc flow::refine_path {path outputs inputs near} {
    set end [expr {[llength $path] - 1}]
    for {set i 0} {$i <= $end} {incr i} {
        set position([lindex $path $i]) $i
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set moves 0
        for {set i 1} {$i < $end} {incr i} {
            set b [lindex $path $i]
            set p [lindex $path [expr {$i - 1}]]
            set n [lindex $path [expr {$i + 1}]]
            set gain [expr {[flow::attach $outputs $inputs $p $b] + [flow::attach $outputs $inputs $b $n]
                            - [flow::attach $outputs $inputs $p $n]}]
            set best ""
            set best_cost $gain
            foreach x [lindex $near $b] {
                set j $position($x)
                if {$x == $p || $j >= $end} {
                    continue
                }
                set y [lindex $path [expr {$j + 1}]]
                if {$y == $b} {
                    continue
                }
                set cost [expr {[flow::attach $outputs $inputs $x $b] + [flow::attach $outputs $inputs $b $y]
                                - [flow::attach $outputs $inputs $x $y]}]
                if {$cost < $best_cost} {
                    set best $x
                    set best_cost $cost
                }
            }
            if {$best ne ""} {
                set path [lreplace $path $i $i]
                set k [expr {$position($best) < $i ? $position($best) + 1 : $position($best)}]
                set path [linsert $path $k $b]
                for {set m [expr {min($i, $k)}]} {$m <= max($i, $k)} {incr m} {
                    set position([lindex $path $m]) $m
                }
                incr moves
            }
        }
        if {!$moves} {
            break
        }
    }
    set length 0
    for {set i 0} {$i < $end} {incr i} {
        incr length [flow::attach $outputs $inputs [lindex $path $i] [lindex $path [expr {$i + 1}]]]
    }
    list $path $length
}

# A net with no load left goes, and so do the buffers and inverters that
# fed it alone.
proc flow::remove_dangling {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$input ne "NULL"} {
                flow::remove_dangling $input
            }
        }
    }
}

proc flow::reorder_chains {count} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops [list [lindex [flow::centre $inst] 0] $inst]
        }
    }
    set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
    set total [llength $flops]

    set freed {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set lockup [$block findInst scan_lockup_$chain]
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tail ""
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set tail [[$iterm getInst] findITerm A]
            }
        }
        if {$lockup eq "NULL" || $tail eq "" || $tail eq "NULL"} {
            error "scan: chain $chain has no lockup latch or scan_out buffer"
        }
        lassign [flow::short_path [lmap flop $strip {flow::centre $flop}] \
                     [flow::centre $lockup] [flow::centre [$tail getInst]]] path length near

        # Pins of each point: the lockup latch, the flops, the scan_out buffer
        set outputs [list [list [flow::pin_xy [$lockup findITerm Q]]]]
        set inputs [list {}]
        foreach flop $strip {
            set pins [list [flow::pin_xy [$flop findITerm QN]]]
            foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
                if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
                    lappend pins [flow::pin_xy $iterm]
                }
            }
            lappend outputs $pins
            lappend inputs [flow::pin_xy [$flop findITerm SI]]
        }
        lappend outputs {}
        lappend inputs [flow::pin_xy $tail]
        lassign [flow::refine_path $path $outputs $inputs $near] path attached
        set order [lmap index [lrange $path 1 end-1] {expr {$index - 1}}]

        set link [[$lockup findITerm Q] getNet]
        foreach index $order {
            set flop [lindex $strip $index]
            set si [$flop findITerm SI]
            lappend freed [[$si getNet] getName]
            $si disconnect
            $si connect $link
            set link [[$flop findITerm QN] getNet]
        }
        lappend freed [[$tail getNet] getName]
        $tail disconnect
        $tail connect $link
        puts [format "scan: chain %d of %d flops stitched again, %.1f um between cell centres, %.1f um from each QN net to the next SI" \
                  $chain [llength $order] [ord::dbu_to_microns $length] [ord::dbu_to_microns $attached]]
    }

    set removed [llength [$block getInsts]]
    foreach name [lsort -unique $freed] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            flow::remove_dangling $net
        }
    }
    set removed [expr {$removed - [llength [$block getInsts]]}]
    puts "scan: $removed buffers and inverters that fed SI pins alone removed"
}

# --------------------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------------------
# Repair buffers scan_en as any net of high fanout, and a tree of compact
# groups with a buffer at each group's centre still takes a quarter as much
# wire again as the shortest tree through its pins, most of it in the nets
# that join the group buffers. The tree is therefore built along a spanning
# tree of the loads: the loads are joined by their shortest rectilinear
# spanning tree, rooted at the load nearest the port, and cut from the
# leaves up into nets of at most max_loads pins and max_wire of the tree's
# edges, each driven by a buffer on the load where it is cut. Every net then
# runs along the spanning tree, whose edges join near loads. scan_en is
# timed in shift alone, at 100 MHz, so the depth of the buffers costs
# nothing that is timed at speed; the nets are held to slew and load, and
# kept from later repair, which rebuilt the tree as a timed net with half
# as much wire again.

# Shortest rectilinear spanning tree over points, as a list of neighbour
# lists: Kruskal's method on each point's nearest neighbours, and then
# components joined by their nearest pair.
proc flow::spanning_tree {points} {
    set count [llength $points]
    set near [flow::neighbours $points 10 [ord::microns_to_dbu 3.0]]
    set edges {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x y
        foreach j [lindex $near $i] {
            lassign [lindex $points $j] u v
            lappend edges [list [expr {abs($u - $x) + abs($v - $y)}] $i $j]
        }
        set up($i) $i
        set adjacent($i) {}
    }
    set joined 0
    foreach edge [lsort -integer -index 0 $edges] {
        lassign $edge d i j
        set a $i
        while {$up($a) != $a} {
            set up($a) $up($up($a))
            set a $up($a)
        }
        set b $j
        while {$up($b) != $b} {
            set up($b) $up($up($b))
            set b $up($b)
        }
        if {$a != $b} {
            set up($a) $b
            lappend adjacent($i) $j
            lappend adjacent($j) $i
            incr joined
        }
    }
    while {$joined < $count - 1} {
        array unset members
        for {set i 0} {$i < $count} {incr i} {
            set a $i
            while {$up($a) != $a} {
                set a $up($a)
            }
            lappend members($a) $i
        }
        set smallest ""
        foreach root [array names members] {
            if {$smallest eq "" || [llength $members($root)] < [llength $members($smallest)]} {
                set smallest $root
            }
        }
        set inside [lsort -integer $members($smallest)]
        set best inf
        foreach i $inside {
            lassign [lindex $points $i] x y
            for {set j 0} {$j < $count} {incr j} {
                if {[lsearch -sorted -integer $inside $j] >= 0} {
                    continue
                }
                lassign [lindex $points $j] u v
                set d [expr {abs($u - $x) + abs($v - $y)}]
                if {$d < $best} {
                    set best $d
                    set pair [list $i $j]
                }
            }
        }
        lassign $pair i j
        set b $j
        while {$up($b) != $b} {
            set b $up($b)
        }
        set up($smallest) $b
        lappend adjacent($i) $j
        lappend adjacent($j) $i
        incr joined
    }
    set lists {}
    for {set i 0} {$i < $count} {incr i} {
        lappend lists $adjacent($i)
    }
    return $lists
}

proc flow::build_enable_tree {net_name buffer_master max_loads max_wire} {
    set block [ord::get_db_block]
    set root_net [$block findNet $net_name]
    if {$root_net eq "NULL"} {
        error "scan: no net $net_name"
    }
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
        error "scan: no port $net_name"
    }

    # Loads of the old tree, each behind an even number of inverters
    set loads {}
    set old {}
    set nets [list [list $root_net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                lappend old $inst
                lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
            } elseif {$inverted} {
                error "scan: [$inst getName] takes $net_name inverted"
            } else {
                lappend loads $iterm
            }
        }
    }
    if {![llength $loads]} {
        error "scan: $net_name has no loads"
    }
    set points [lmap iterm $loads {flow::pin_xy $iterm}]
    foreach iterm $loads {
        $iterm disconnect
    }
    foreach inst $old {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }

    # Spanning tree, rooted at the load nearest the port
    set adjacent [flow::spanning_tree $points]
    set box [[lindex [$port getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set root 0
    set best inf
    set index 0
    foreach point $points {
        set d [expr {abs([lindex $point 0] - $px) + abs([lindex $point 1] - $py)}]
        if {$d < $best} {
            set best $d
            set root $index
        }
        incr index
    }
    set order [list $root]
    set parent($root) -1
    for {set k 0} {$k < [llength $order]} {incr k} {
        set v [lindex $order $k]
        set children($v) {}
        foreach c [lindex $adjacent $v] {
            if {$c != $parent($v)} {
                set parent($c) $v
                lappend children($v) $c
                lappend order $c
            }
        }
    }
    if {[llength $order] != [llength $points]} {
        error "scan: the spanning tree of $net_name reaches [llength $order] of [llength $points] loads"
    }

    # Cuts from the leaves up. A part is a child's open subtree and the edge
    # to it; the smallest parts join first, and a part that would break
    # a limit is cut, which leaves one buffer input and the edge.
    set limit_wire [ord::microns_to_dbu $max_wire]
    foreach v [lreverse $order] {
        lassign [lindex $points $v] x y
        set parts {}
        foreach c $children($v) {
            lassign [lindex $points $c] u w
            set edge [expr {abs($u - $x) + abs($w - $y)}]
            lappend parts [list [expr {$wire($c) + $edge}] $load($c) $c $edge]
        }
        set load($v) 1
        set wire($v) 0
        set cut($v) 0
        foreach part [lsort -integer -index 0 $parts] {
            lassign $part part_wire part_load c edge
            if {$load($v) + $part_load <= $max_loads && $wire($v) + $part_wire <= $limit_wire} {
                incr load($v) $part_load
                incr wire($v) $part_wire
            } else {
                set cut($c) 1
                incr load($v)
                incr wire($v) $edge
            }
        }
    }
    set cut($root) 1

    # A buffer on each cut load drives its open subtree
    set master [[ord::get_db] findMaster $buffer_master]
    set half_width  [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]
    set count 0
    set longest 0
    set most 0
    foreach v $order {
        if {!$cut($v)} {
            continue
        }
        lassign [lindex $points $v] x y
        set buffer [odb::dbInst_create $block $master ${net_name}_buffer_$count]
        set net [odb::dbNet_create $block ${net_name}_tree_$count]
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
        $buffer setPlacementStatus PLACED
        set input($v) [$buffer findITerm A]
        set driven($v) $net
        incr count
        set longest [expr {max($longest, $wire($v))}]
        set most [expr {max($most, $load($v))}]
    }
    foreach v $order {
        if {!$cut($v)} {
            set driven($v) $driven($parent($v))
        }
        set net $driven($v)
        [lindex $loads $v] connect $net
        foreach c $children($v) {
            if {$cut($c)} {
                $input($c) connect $net
            }
        }
    }
    $input($root) connect $root_net
    foreach v $order {
        if {$cut($v)} {
            $driven($v) setDoNotTouch 1
        }
    }
    puts [format "scan: %s tree of %d buffers over %d loads along their spanning tree, in place of %d; at most %d loads and %.1f um of tree edges a net" \
              $net_name $count [llength $loads] [llength $old] $most [ord::dbu_to_microns $longest]]
}

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
# Every island takes the level's kit of spare cells beside the placed cells
# that it serves, for metal-only changes later. An island of several parts
# splits its cells west to east into parts of equal count, one kit a part.
# Inputs are tied in the island, NAND inputs high and all others low, and
# outputs stay open. The flop's clock pin goes on the clock net of most of
# the island's flops: with a tied clock the flop is an unclocked register,
# which fails check_setup in the flow and at sign-off.
set flow::spare_prefix spare_

proc flow::island_cells {prefixes} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc flow::island_clock {cells} {
    set counts [dict create]
    foreach inst $cells {
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            if {$net ne "NULL"} {
                dict incr counts [$net getName]
            }
        }
    }
    if {![dict size $counts]} {
        return ""
    }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

proc flow::place_spares {kit islands tie_low tie_high} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set site [ord::microns_to_dbu $::site_width]
    set row [ord::microns_to_dbu $::row_height]

    # Kit positions: the centre of each part's cells
    set places {}
    foreach {island parts prefixes} $islands {
        set cells {}
        foreach inst [flow::island_cells $prefixes] {
            if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
                lappend cells [list {*}[flow::centre $inst] $inst]
            }
        }
        if {[llength $cells] < $parts} {
            error "spares: island $island has [llength $cells] placed cells for $parts parts"
        }
        set cells [lsort -integer -index 0 $cells]
        for {set part 0} {$part < $parts} {incr part} {
            set slice [lrange $cells [expr {$part * [llength $cells] / $parts}] \
                           [expr {($part + 1) * [llength $cells] / $parts - 1}]]
            set sum_x 0
            set sum_y 0
            foreach cell $slice {
                incr sum_x [lindex $cell 0]
                incr sum_y [lindex $cell 1]
            }
            set name [expr {$parts > 1 ? "${island}_$part" : $island}]
            set clock [flow::island_clock [lmap cell $slice {lindex $cell 2}]]
            if {$clock eq ""} {
                set clock [flow::island_clock [lmap cell $cells {lindex $cell 2}]]
            }
            if {$clock eq ""} {
                error "spares: island $name has no flop to take a clock from"
            }
            lappend places $name [expr {$sum_x / [llength $slice]}] [expr {$sum_y / [llength $slice]}] $clock
        }
    }

    # Kits in one row from each centre, tied and left to the legalizer
    set spares {}
    foreach {name x y clock} $places {
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
        set low [odb::dbNet_create $block $flow::spare_prefix${name}_low]
        set high [odb::dbNet_create $block $flow::spare_prefix${name}_high]
        set cells {}
        foreach {master net pin} [list $tie_low $low L $tie_high $high H] {
            set tie [odb::dbInst_create $block [$db findMaster $master] $flow::spare_prefix${name}_tie_$pin]
            [$tie findITerm $pin] connect $net
            lappend cells $tie
        }
        set index 0
        dict for {master count} $kit {
            for {set k 0} {$k < $count} {incr k} {
                set inst [odb::dbInst_create $block [$db findMaster $master] $flow::spare_prefix${name}_$index]
                incr index
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set pin [[$iterm getMTerm] getName]
                    if {$pin eq "CLK"} {
                        $iterm connect [$block findNet $clock]
                    } elseif {[string match NAND* $master]} {
                        $iterm connect $high
                    } else {
                        $iterm connect $low
                    }
                }
                lappend cells $inst
            }
        }
        foreach inst $cells {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
        foreach net [list $low $high] {
            $net setDoNotTouch 1
        }
        lappend spares {*}$cells
    }

    # Legal and fixed. The flops stay free of don't-touch until the clock
    # tree has moved their clock pins to its leaves, which the database
    # refuses on a don't-touch instance.
    detailed_placement
    set area 0.0
    foreach inst $spares {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        $inst setPlacementStatus FIRM
        set area [expr {$area + [flow::cell_area $inst]}]
    }
    foreach {name x y clock} $places {
        puts [format "spares: %-14s at (%.1f, %.1f) um, flop on %s" $name \
                  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $clock]
    }
    puts [format "spares: %d islands, %d cells, %.2f um2" [expr {[llength $places] / 4}] [llength $spares] $area]
}

proc flow::hold_spares {} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $flow::spare_prefix* [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    puts "spares: $held flops set don't-touch behind the clock tree"
}

# --------------------------------------------------------------------------
# Census
# --------------------------------------------------------------------------
# Counts of the standard cells by kind and threshold. Taps, spare cells,
# fill and macros are counted apart.
proc flow::census {} {
    set counts [dict create cells 0 flops 0 latches 0 clock_gates 0 taps 0 macros 0 spares 0 \
                    RVT 0 LVT 0 SLVT 0 cell_area 0.0 macro_area 0.0 tap_area 0.0 spare_area 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [flow::cell_area $inst]
        if {[string match $flow::spare_prefix* [$inst getName]]} {
            dict incr counts spares
            dict set counts spare_area [expr {[dict get $counts spare_area] + $area}]
            continue
        }
        if {[$master isBlock]} {
            dict incr counts macros
            dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
            continue
        }
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
            continue
        }
        if {[string match FILLER* $name] || [string match DECAP* $name]} {
            continue
        }
        dict incr counts cells
        dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
        switch -glob -- $name {
            DFF* - SDF* { dict incr counts flops }
            DHL* - DLL* { dict incr counts latches }
            ICG*        { dict incr counts clock_gates }
        }
        switch -glob -- $name {
            *_ASAP7_75t_SL { dict incr counts SLVT }
            *_ASAP7_75t_L  { dict incr counts LVT }
            *_ASAP7_75t_R  { dict incr counts RVT }
        }
    }
    set cells [dict get $counts cells]
    dict set counts slvt_pct [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 0.0}]
    return $counts
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
proc flow::core_area {} {
    set core [[ord::get_db_block] getCoreArea]
    expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}
}

proc flow::report_stage {stage} {
    set dir $::env(REPORT_DIR)
    set counts [flow::census]
    set core [flow::core_area]
    set used [expr {[dict get $counts cell_area] + [dict get $counts spare_area] +
                    [dict get $counts macro_area] + [dict get $counts tap_area]}]
    dict set counts core_area $core
    dict set counts utilization_pct [expr {100.0 * $used / $core}]

    # The FIFO latches borrow, so their ends read zero slack whenever they
    # meet; the path reports leave them out and give them a report of their
    # own, and the flops' worst slack is kept apart.
    set timed [expr {[llength [all_clocks]] > 0}]
    if {$timed} {
        dict set counts setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]
        dict set counts setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]
        dict set counts hold_wns_ps  [sta::format_time [sta::worst_slack_cmd min] 1]
        set latches [all_registers -level_sensitive -data_pins]
        set ends [flow::edge_ends]
        set worst [lindex [find_timing_paths -path_delay max -to $ends -group_path_count 1 -sort_by_slack] 0]
        dict set counts setup_flop_wns_ps [sta::format_time [$worst slack] 1]
        report_checks -path_delay max -to $ends -group_path_count 20 -format end > $dir/${stage}_setup_ends.rpt
        report_checks -path_delay max -to $ends -group_path_count 10 -fields {slew cap fanout} -digits 1 > $dir/${stage}_setup_paths.rpt
        if {[llength $latches]} {
            report_checks -path_delay max -to $latches -group_path_count 10 -digits 1 > $dir/${stage}_setup_latches.rpt
        }
        report_checks -path_delay min -group_path_count 10 -digits 1 > $dir/${stage}_hold_paths.rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_electrical.rpt
    }

    set out [open $dir/$stage.metrics w]
    dict for {key value} $counts {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.2f $value]
        }
        puts $out [format "%-18s %s" $key $value]
    }
    close $out
    puts "---- $stage"
    puts [flow::read_file $dir/$stage.metrics]
    return $counts
}

# Data pins of the edge-triggered registers and macros, and the outputs.
proc flow::edge_ends {} {
    set ends [concat [all_registers -edge_triggered -data_pins] [all_outputs]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend ends {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"]
        }
    }
    return $ends
}

proc flow::read_file {path} {
    set in [open $path]
    set text [read $in]
    close $in
    return $text
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
# Each check raises an error, which ends the stage with a non-zero status.

# Every data endpoint and output port is timed.
proc flow::check_constrained {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
            -no_output_delay -loops -multiple_clock
    }
    set faults [lsearch -all -inline -regexp [split $text "\n"] {\S}]
    if {[llength $faults]} {
        error "constraints: check_setup is not clean:\n[join [lrange $faults 0 40] \n]"
    }
    puts "check: every endpoint constrained"
}

# Every macro is fixed inside the core, on the manufacturing grid, with
# the orientation that faces its pins as planned, and overlaps no other.
proc flow::check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        set master [[$inst getMaster] getName]
        if {[dict exists $orientations $master] &&
            [$inst getOrient] ne [dict get $orientations $master]} {
            lappend faults "$name is [$inst getOrient], [dict get $orientations $master] planned"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "macros:\n[join $faults \n]"
    }
    puts "check: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin of every instance is on its net, and each net's grid is
# one connected piece. Once the cells are legal in their rows, the grid must
# also reach every cell; before that only the grid itself is checked.
proc flow::check_supplies {nets {stage placed}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $nets} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
    if {[llength $faults]} {
        error "supplies: [llength $faults] pins unconnected:\n[join [lrange $faults 0 20] \n]"
    }
    foreach net $nets {
        if {$stage eq "placed"} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    puts "check: supplies [join $nets { and }] connected"
}
