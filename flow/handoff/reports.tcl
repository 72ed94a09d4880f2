# ==========================================================================
#  reports.tcl : timing reports of one level, mode and corner
# ==========================================================================

source flow/lib/flow.tcl

set design $::env(DESIGN)
set mode   $::env(MODE)
set corner $::env(CORNER)
set prefix $::env(REPORT_DIR)/${mode}_$corner
file mkdir $::env(REPORT_DIR)

flow::read_kit
read_db $::env(BUILD_DIR)/6_final.odb
read_spef $::env(SPEF_FILE)

# --------------------------------------------------------------------------
#  Constraints
# --------------------------------------------------------------------------
# The port budgets count from the mean clock arrival of the routed tree,
# and the output loads are timed right once the parasitics are read again.
set ::clock_tree_built 1
set ::env(RIMU_MODE) $mode
flow::read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# The mode's constraints as the timer holds them, with every value that
# the mode selects written out.
if {[info exists ::env(SDC_OUT)]} {
    write_sdc $::env(SDC_OUT)
}

# --------------------------------------------------------------------------
#  Worst paths
# --------------------------------------------------------------------------
# Setup is reported to the flops, macros and outputs; the engine's FIFO
# latches borrow and get a report of their own.
report_checks -path_delay max -to [flow::edge_ends] -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > ${prefix}_hold.rpt
set latches [all_registers -level_sensitive -data_pins]
if {[llength $latches]} {
    report_checks -path_delay max -to $latches -group_path_count 5 -digits 1 > ${prefix}_setup_latches.rpt
}

set worst_setup [lindex [find_timing_paths -path_delay max -to [flow::edge_ends] -group_path_count 1 -sort_by_slack] 0]
set worst_hold  [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
if {$worst_setup eq "" || $worst_hold eq ""} {
    error "reports: no setup or hold path in $mode at $corner"
}

# --------------------------------------------------------------------------
#  Port budgets
# --------------------------------------------------------------------------
set port_groups [dict get {
    rimu_bpd {
        syndrome     {syn_valid syn_data[*] syn_last}
        ready        {syn_ready}
        corrections  {corr_valid corr_data[*] corr_last corr_ok}
        ring_in      {ring_in_valid ring_in_data[*]}
        ring_out     {ring_out_valid ring_out_data[*]}
        tap_in       {tms tdi}
        tap_out      {tdo}
        scan_in      {scan_en scan_in[*]}
        scan_out     {scan_out[*]}
        resets       {rst_n ring_rst_n trst_n}
    }
    rimu_engine {
        inputs       {rst_n slot_start rep_* cfg_* bist_* stream_go}
        outputs      {res_* cand_*}
        scan_enable  {scan_en}
        scan_in      {scan_in*}
        scan_out     {scan_out*}
    }
} $design]

# The worst path of a group on one side, as its path group, external
# delay and slack. The external delay is the group's budget. A path that a
# set_max_delay bounds (path group "path delay") counts only where the
# group has no other, as at the resets.
proc group_path {ports side report} {
    if {[get_property [lindex $ports 0] direction] eq "input"} {
        set ends [list -from $ports]
    } else {
        set ends [list -to $ports]
    }
    with_output_to_variable text {
        report_checks {*}$ends -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 1
    }
    puts $report $text
    set best {}
    foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
        if {![regexp -line {Path Group: (.+)$} $path -> group] ||
            ![regexp -line {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $path -> slack]} {
            error "reports: unread path report for [get_full_name [lindex $ports 0]]"
        }
        set group [string trim $group]
        set budget --
        if {[regexp -line {^\s*(-?[\d.]+)\s+\S+\s+[v^]?\s*(input|output) external delay} $path -> budget]} {
            set budget [format %.1f [expr {abs($budget)}]]
        }
        set bounded [expr {$group eq "path delay"}]
        set candidate [list $bounded $slack [string map {" " _} $group] $budget]
        if {$best eq "" || [lindex $candidate 0] < [lindex $best 0] ||
            ([lindex $candidate 0] == [lindex $best 0] && $slack < [lindex $best 1])} {
            set best $candidate
        }
    }
    if {$best eq ""} {
        return {none -- none}
    }
    lassign $best bounded slack group budget
    list $group $budget $slack
}

set report [open ${prefix}_ports.rpt w]
set rows {}
foreach {name patterns} $port_groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        error "reports: no port matches group $name"
    }
    lassign [group_path $ports max $report] clock budget setup
    lassign [group_path $ports min $report] hold_clock hold_budget hold
    if {$clock eq "none"} {
        set clock $hold_clock
    }
    lappend rows [format "%-12s %-12s %9s %9s %9s %9s" $name $clock $budget $setup $hold_budget $hold]
}
close $report

# --------------------------------------------------------------------------
#  Clock insertion and skew
# --------------------------------------------------------------------------
# The engines' internal tree, as their models give it, counts at their
# clock pins.
set clocks ${prefix}_clocks.rpt
with_output_to_variable latency {
    report_clock_latency -include_internal_latency -digits 1
}
set out [open $clocks w]
puts $out $latency
close $out
report_clock_skew -include_internal_latency -digits 1 >> $clocks
report_clock_skew -hold -include_internal_latency -digits 1 >> $clocks

set insertion {}
foreach block [regexp -all -inline -line {^Clock \S+$} $latency] {
    set name [lindex $block 1]
    set at [string first "$block\n" $latency]
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency} [string range $latency $at end] -> early late]} {
        error "reports: no rise latency of clock $name"
    }
    lappend insertion [format "%-10s %9s %9s" $name $early $late]
}
if {![llength $insertion]} {
    error "reports: report_clock_latency gave no clock"
}

# --------------------------------------------------------------------------
#  Summary
# --------------------------------------------------------------------------
set out [open ${prefix}_summary.txt w]
puts $out "$design $mode $corner"
puts $out [format "worst setup %.1f ps at %s" [get_property $worst_setup slack] \
               [get_full_name [get_property $worst_setup endpoint]]]
puts $out [format "worst hold  %.1f ps at %s" [get_property $worst_hold slack] \
               [get_full_name [get_property $worst_hold endpoint]]]
puts $out ""
puts $out [format "%-12s %-12s %9s %9s %9s %9s" group clock max_ps setup_ps min_ps hold_ps]
puts $out [join $rows \n]
puts $out ""
puts $out [format "%-10s %9s %9s" clock early_ps late_ps]
puts $out [join $insertion \n]
close $out
puts [flow::read_file ${prefix}_summary.txt]
