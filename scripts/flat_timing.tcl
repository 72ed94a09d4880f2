# ==========================================================================
#  flat_timing.tcl : the top and its engines timed as one design
# ==========================================================================

set top     rimu_bpd
set mode    $::env(MODE)
set corners {slow fast}
set reports $::env(REPORT_DIR)
file mkdir $reports

# --------------------------------------------------------------------------
#  Design
# --------------------------------------------------------------------------
define_corners {*}$corners
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $top

set engines {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "rimu_engine"} {
        lappend engines [get_full_name $cell]
    }
}
if {[llength $engines] != 8} {
    error "flat_timing: [llength $engines] engine instances in $top, 8 expected"
}

# --------------------------------------------------------------------------
#  Mode
# --------------------------------------------------------------------------
# One mode a session, at both corners: the parasitics of eight engine
# copies in every scene of four modes do not fit beside other work. Clocks
# are propagated once every level has its tree.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
set ::env(RIMU_MODE) $mode
read_sdc $::env(SDC_FILE)
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# Common-path credit on every check, as sign-off timing takes it
set ::sta_crpr_enabled 1
set ::sta_crpr_mode    same_pin

# --------------------------------------------------------------------------
#  Parasitics
# --------------------------------------------------------------------------
# Each engine copy takes the engine's parasitics under its own path.
foreach corner $corners {
    set name [string toupper $corner]
    foreach engine $engines {
        read_spef -corner $corner -path $engine $::env(ENGINE_SPEF_$name)
    }
    read_spef -corner $corner $::env(TOP_SPEF_$name)
}

# A driver without parasitics is allowed only where nothing loads it or
# it is a tie cell.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "flat_timing: unannotated driver $name is not a pin"
    }
    set cell [get_property [get_property $pin instance] ref_name]
    set loads 0
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        if {[get_property $other direction] eq "input" && ![get_property $other is_hierarchical]} {
            incr loads
        }
    }
    if {$loads && ![string match TIE* $cell]} {
        lappend unannotated $name
    }
}

proc scene_label {scene} {
    global mode
    return ${mode}_[get_name $scene]
}

# --------------------------------------------------------------------------
#  Slack of every mode and corner
# --------------------------------------------------------------------------
set edge_ends [concat [all_registers -edge_triggered -data_pins] [all_outputs]]
foreach cell [get_cells -hier *] {
    if {[regexp {^fake(ram|regfile)} [get_property $cell ref_name]]} {
        lappend edge_ends {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
}

set results {}
set worst_setup {inf ""}
set worst_hold  {inf ""}
foreach scene [get_scenes] {
    set label [scene_label $scene]
    set row [list $label]
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            error "flat_timing: no $side path in scene $label"
        }
        set slack [get_property $path slack]

        # The FIFO latches borrow, so they read zero slack whenever they
        # meet; the setup figure is then that of the flops, macros and
        # outputs.
        if {$side eq "max" && $slack >= 0} {
            set path [lindex [find_timing_paths -path_delay max -to $edge_ends -scenes $scene \
                                  -group_path_count 1 -sort_by_slack] 0]
            set slack [get_property $path slack]
        }
        lappend row $slack [get_full_name [get_property $path endpoint]]
        if {$side eq "max" && $slack < [lindex $worst_setup 0]} {
            set worst_setup [list $slack $label]
        }
        if {$side eq "min" && $slack < [lindex $worst_hold 0]} {
            set worst_hold [list $slack $label]
        }
        report_checks -path_delay $side -scenes $scene -group_path_count 5 -format full_clock_expanded \
            -digits 1 > $reports/${label}_[expr {$side eq "max" ? "setup" : "hold"}].rpt
    }
    lappend results $row
}

puts [format "%-16s %10s  %-60s %10s  %s" scene setup_ps endpoint hold_ps endpoint]
foreach row $results {
    lassign $row label setup setup_end hold hold_end
    puts [format "%-16s %10.1f  %-60s %10.1f  %s" $label $setup $setup_end $hold $hold_end]
}

# --------------------------------------------------------------------------
#  Clock skew at the port registers of the engines
# --------------------------------------------------------------------------
# Every path through an engine's registered ports joins a top register to
# an engine boundary register. Their skew is what the timer charges the
# path: the late launch clock arrival less the early capture clock arrival,
# less the common-path credit. It must stay within the skew that the
# engine's port budgets hold, at both corners and in both directions.

# The arrivals come from the timer's path report for the scene: the time at
# the launch register's first pin, and at the capture register's first pin
# after the data arrival, each counted from its clock edge. The credit is
# the report's clock reconvergence pessimism line, which is left out where
# the two clock paths share nothing but the port.
proc boundary_paths {boundary scene} {
    with_output_to_variable text {
        report_checks -path_delay max -through $boundary -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -format full_clock_expanded -digits 2
    }
    set paths {}
    set start ""
    foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            set end ""
            set phase launch
            set edge ""
            set launch ""
            set capture ""
            set credit 0.0
        } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
        } elseif {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> edge]} {
        } elseif {[regexp {data arrival time} $line]} {
            set phase capture
        } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $line -> credit]} {
        } elseif {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> time pin] && $edge ne ""} {
            if {$phase eq "launch" && $launch eq "" && [string first "$start/" $pin] == 0} {
                set launch [expr {$time - $edge}]
            } elseif {$phase eq "capture" && $capture eq "" && [string first "$end/" $pin] == 0} {
                set capture [expr {$time - $edge}]
            }
        } elseif {[regexp {slack \((MET|VIOLATED)\)} $line] && $start ne ""} {
            # Paths from ports carry no launch register.
            if {[get_ports -quiet $start] eq ""} {
                if {$end eq "" || $launch eq "" || $capture eq ""} {
                    error "flat_timing: unread path report from $start to $end in scene [get_name $scene]"
                }
                lappend paths [list $start $end $launch $capture $credit]
            }
            set start ""
        }
    }
    return $paths
}

# Clock arrival at a register, midway between early and late, as the port
# budgets' mean arrival takes it.
proc register_arrival {register scene} {
    set pin ""
    foreach name {CLK clk} {
        set pin [get_pins -quiet $register/$name]
        if {$pin ne ""} {
            break
        }
    }
    if {$pin eq ""} {
        error "flat_timing: $register has no clock pin"
    }
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "flat_timing: no rising clk arrival at [get_full_name $pin] in scene [get_name $scene]"
    }
    expr {($early + $late) / 2}
}

set skew_limit $::env(SKEW_LIMIT_PS)
set skew_rows {}
set skew_measured [expr {$propagated && $mode eq "func"}]
if {$skew_measured} {
    if {![sta::crpr_enabled]} {
        error "flat_timing: the timer has clock reconvergence pessimism removal off"
    }
    set boundary {}
    foreach engine $engines {
        foreach pin [get_pins $engine/*] {
            if {[regsub {^.*/} [get_full_name $pin] {}] ni {clk test_mode scan_en} &&
                ![string match */scan_in* [get_full_name $pin]] && ![string match */scan_out* [get_full_name $pin]]} {
                lappend boundary $pin
            }
        }
    }

    foreach scene [get_scenes] {
        set label [scene_label $scene]
        set credited 0
        set worst {}
        set path_counts {}
        set arrivals {}
        foreach path [boundary_paths $boundary $scene] {
            lassign $path start end launch capture credit
            set from [expr {[string match u_engine_* $start] ? "engine" : "top"}]
            set to   [expr {[string match u_engine_* $end] ? "engine" : "top"}]
            if {$from eq $to} {
                error "flat_timing: path from $start to $end in scene $label does not cross an engine boundary"
            }
            set direction "${from}_to_$to"
            set skew [expr {$launch - $capture - $credit}]
            if {$credit > 0} {
                incr credited
            }
            if {![dict exists $worst $direction] || abs($skew) > abs([lindex [dict get $worst $direction] 0])} {
                dict set worst $direction [list $skew $start $end]
            }
            dict incr path_counts $direction
            dict set arrivals $start $from
            dict set arrivals $end $to
        }
        if {![dict exists $worst top_to_engine] || ![dict exists $worst engine_to_top]} {
            error "flat_timing: scene $label lacks register paths in one direction across the engine ports"
        }
        if {!$credited} {
            error "flat_timing: no boundary path in scene $label got a common-path credit"
        }

        # Mean arrival of the port registers of each level
        set sums {top 0.0 engine 0.0}
        set counts {top 0 engine 0}
        dict for {register level} $arrivals {
            dict set sums $level [expr {[dict get $sums $level] + [register_arrival $register $scene]}]
            dict incr counts $level
        }
        set top_mean    [expr {[dict get $sums top] / [dict get $counts top]}]
        set engine_mean [expr {[dict get $sums engine] / [dict get $counts engine]}]
        puts [format "arrival %-12s top port registers %7.1f ps (%d), engine port registers %7.1f ps (%d), difference %5.1f ps" \
                  $label $top_mean [dict get $counts top] $engine_mean [dict get $counts engine] \
                  [expr {$top_mean - $engine_mean}]]

        foreach direction {top_to_engine engine_to_top} {
            lassign [dict get $worst $direction] skew start end
            set count [dict get $path_counts $direction]
            lappend skew_rows [list $label $direction $skew $start $end]
            puts [format "skew    %-12s %-14s worst %6.1f ps over %4d paths, from %s to %s" \
                      $label $direction $skew $count $start $end]
        }
    }
}

# --------------------------------------------------------------------------
#  Verdicts
# --------------------------------------------------------------------------
set notes {}
if {!$propagated} {
    lappend notes "clocks ideal, since the top has no clock tree"
}
if {$::env(PARASITICS) ne "extracted"} {
    lappend notes "$::env(PARASITICS)"
}
if {[llength $unannotated]} {
    lappend notes "[llength $unannotated] loaded nets without parasitics, the first [lindex $unannotated 0]"
}
set met [expr {[lindex $worst_setup 0] >= 0 && [lindex $worst_hold 0] >= 0}]
set passed [expr {$met && $propagated && $::env(PARASITICS) eq "extracted" && ![llength $unannotated]}]
puts [format "%s  checks.flat_timing.$mode  setup %.1f ps (%s), hold %.1f ps (%s)%s" \
          [expr {$passed ? "PASS" : "FAIL"}] {*}$worst_setup {*}$worst_hold \
          [expr {[llength $notes] ? "; [join $notes {; }]" : ""}]]

set skew_passed 1
if {$skew_measured} {
    set worst_row [lindex $skew_rows 0]
    foreach row $skew_rows {
        if {abs([lindex $row 2]) > abs([lindex $worst_row 2])} {
            set worst_row $row
        }
    }
    lassign $worst_row label direction skew start end
    set skew_passed [expr {abs($skew) <= $skew_limit}]
    set figures [join [lmap row $skew_rows {format "%s %s %.1f" [lindex $row 0] [lindex $row 1] [lindex $row 2]}] ", "]
    puts [format "%s  checks.port_skew  worst %.1f ps (%s, %s, %s to %s), at most %s; %s" \
              [expr {$skew_passed ? "PASS" : "FAIL"}] $skew $label $direction $start $end $skew_limit $figures]
} elseif {$mode eq "func"} {
    set skew_passed 0
    puts "FAIL  checks.port_skew  not measured: the top has no clock tree"
}

if {!$passed || !$skew_passed} {
    error "flat_timing: failed"
}
