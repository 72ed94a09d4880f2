# ==========================================================================
#  model_timing.tcl : port timing of the top, flat or by its model
# ==========================================================================

set top     rimu_bpd
set role    $::env(ROLE)
set corner  $::env(CORNER)
set table   $::env(TABLE)

# The ports with a budget, by group and clock. Only paths within the
# port's own clock count: a path into another clock is bounded by
# set_max_delay without clock latency, which a model cannot hold. The
# resets are bounded that way too, and test_mode is static.
set port_groups {
    syndrome     clk       {syn_valid syn_data[*] syn_last}
    ready        clk       {syn_ready}
    corrections  clk       {corr_valid corr_data[*] corr_last corr_ok}
    ring_in      ring_clk  {ring_in_valid ring_in_data[*]}
    ring_out     ring_clk  {ring_out_valid ring_out_data[*]}
    tap_in       tck       {tms tdi}
    tap_out      tck       {tdo}
    scan_in      clk       {scan_en scan_in[*]}
    scan_out     clk       {scan_out[*]}
}

# --------------------------------------------------------------------------
#  Design
# --------------------------------------------------------------------------
# The flat block takes both netlists and every engine copy's parasitics.
# The model stands alone in a wrapper with the top's ports.
if {$role eq "flat"} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_verilog $::env(ENGINE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier $top
} else {
    read_liberty $::env(MODEL_LIB)
    set model [lindex [get_lib_cells */$top] 0]
    if {$model eq ""} {
        error "model_timing: $::env(MODEL_LIB) holds no cell $top"
    }
    set widths [dict create]
    set directions [dict create]
    foreach pin [get_lib_pins -of_objects $model] {
        set name [get_name $pin]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            set width [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}]
            dict set widths $base [expr {max($width, $bit + 1)}]
        } elseif {[regexp {^\w+$} $name]} {
            dict set widths $name 0
        } else {
            continue
        }
        dict set directions [lindex [regexp -inline {^\w+} $name] 0] [get_property $pin direction]
    }
    set wrapper [file rootname $table]_wrapper.v
    set out [open $wrapper w]
    puts $out "module ${top}_model ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $out "  [expr {[dict get $directions $name] eq "output" ? "output" : "input"}] $range$name;"
    }
    puts $out "  $top u_model ([join [lmap name [dict keys $widths] {string cat .$name ($name)}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${top}_model
}

# --------------------------------------------------------------------------
#  Constraints
# --------------------------------------------------------------------------
# The constraints that the model was written from, with every port budget
# counted from the clock pin, so that both sides see the same edges. The
# model's clock pins take its tree's delay only with clocks propagated.
# Both sides keep the 5% derates, which the model's checks already hold
# and its clock-to-output arcs do not.
set ::clock_tree_built 0
set ::env(RIMU_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$role eq "flat"} {
    set engines [lmap cell [get_cells *] {
        if {[get_property $cell ref_name] ne "rimu_engine"} continue
        get_full_name $cell
    }]
    if {[llength $engines] != 8} {
        error "model_timing: [llength $engines] engine instances in $top, 8 expected"
    }
    foreach engine $engines {
        read_spef -path $engine $::env(ENGINE_SPEF)
    }
    read_spef $::env(TOP_SPEF)
}

# --------------------------------------------------------------------------
#  Slack at each port
# --------------------------------------------------------------------------
# A port's worst setup and hold slack within its clock, or "none" where no
# such path is timed.
proc port_slack {port clock side} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side \
                       -group_path_count 1 -sort_by_slack]
    } else {
        set paths [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side \
                       -group_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} {
        return none
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

set rows {}
foreach {group clock patterns} $port_groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        error "model_timing: no port of group $group"
    }
    foreach port $ports {
        lappend rows [list $group [get_full_name $port] [port_slack $port $clock max] [port_slack $port $clock min]]
    }
}

set out [open $table w]
foreach row $rows {
    puts $out [format "%-12s %-18s %10s %10s" {*}$row]
}
close $out
puts "model_timing: $role port slacks at $corner in $table"

# --------------------------------------------------------------------------
#  Model against flat timing
# --------------------------------------------------------------------------
# Every port must have the same timed sides in both, and slacks within
# the tolerance. A group with no timed port at all is not compared, which
# fails too.
if {$role eq "flat"} {
    exit 0
}

set tolerance $::env(TOLERANCE_PS)
set flat [dict create]
set in [open $::env(FLAT_TABLE)]
while {[gets $in line] >= 0} {
    lassign $line group port setup hold
    dict set flat $port [list $setup $hold]
}
close $in

set faults {}
set worst {0.0 ""}
set summary [dict create]
foreach row $rows {
    lassign $row group port setup hold
    if {![dict exists $flat $port]} {
        lappend faults [list $group "$port has no row in the flat table"]
        continue
    }
    foreach side {setup hold} model [list $setup $hold] reference [dict get $flat $port] {
        if {$model eq "none" && $reference eq "none"} {
            continue
        }
        dict set summary $group timed 1
        if {$model eq "none" || $reference eq "none"} {
            lappend faults [list $group "$port $side: model $model, flat $reference"]
            continue
        }
        set difference [expr {$model - $reference}]
        if {abs($difference) > abs([lindex $worst 0])} {
            set worst [list $difference "$port $side"]
        }
        if {![dict exists $summary $group $side] || abs($difference) > abs([dict get $summary $group $side])} {
            dict set summary $group $side $difference
        }
        if {abs($difference) > $tolerance} {
            lappend faults [list $group [format "%s %s: model %.1f ps, flat %.1f ps, %+.1f ps" \
                                             $port $side $model $reference $difference]]
        }
    }
}

puts [format "%-12s %14s %14s" group setup_diff_ps hold_diff_ps]
foreach {group clock patterns} $port_groups {
    if {![dict exists $summary $group timed]} {
        lappend faults [list $group "group $group has no timed path in the model or flat"]
        puts [format "%-12s %14s %14s" $group none none]
        continue
    }
    set cells {}
    foreach side {setup hold} {
        lappend cells [expr {[dict exists $summary $group $side] ? [format %+.1f [dict get $summary $group $side]] : "none"}]
    }
    puts [format "%-12s %14s %14s" $group {*}$cells]
}
# The first few faults of each group
set shown [dict create]
foreach fault $faults {
    lassign $fault group text
    dict incr shown $group
    if {[dict get $shown $group] <= 5} {
        puts "fault: $text"
    }
}

set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts [format "%s  checks.handoff_model.%s  %d ports, worst difference %+.1f ps (%s), at most %s ps; %d faults" \
          $verdict $corner [llength $rows] {*}$worst $tolerance [llength $faults]]
if {[llength $faults]} {
    error "model_timing: the model differs from flat timing"
}
