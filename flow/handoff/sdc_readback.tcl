# ==========================================================================
#  sdc_readback.tcl : a written mode SDC read back on its own
# ==========================================================================

set design  $::env(DESIGN)
set mode    $::env(MODE)
set sdc     $::env(SDC_FILE)
set stem    [file rootname $::env(LOG_FILE)]
set again   ${stem}_again.sdc
set project ${stem}_project.sdc

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $design

# The commands of a written SDC, without its comments and stamp
proc commands_of {path} {
    set in [open $path]
    set text [read $in]
    close $in
    lsearch -all -inline -not -regexp [split $text "\n"] {^\s*(#|$)}
}

# The constraints of a written SDC, one command a line, in a form that
# compares between two files
proc constraints_of {path} {
    set in [open $path]
    set text [read $in]
    close $in
    regsub -all {\\\n\s*} $text " " text
    set constraints {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(#|$|current_design )} $line]} {
            continue
        }
        regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
        regsub -all {\s+} [string trim $line] " " line
        lappend constraints $line
    }
    return $constraints
}

# Messages of one read, each warning or error a fault
proc read_faults {prefix script} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $script} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    set faults {}
    if {$failed} {
        lappend faults "$prefix: $message"
    }
    foreach line [lsearch -all -inline -regexp [split $log "\n"] {(?i)warning|error}] {
        lappend faults "$prefix with: $line"
    }
    return $faults
}

# --------------------------------------------------------------------------
#  Read back
# --------------------------------------------------------------------------
# The session has no mode variable, so a file that still needs one fails
# here. Any warning fails it too, as a name that matches nothing would.
unset -nocomplain ::env(RIMU_MODE)
set faults [read_faults "does not read" {read_sdc -mode written $sdc}]
set failed [llength $faults]

# --------------------------------------------------------------------------
#  Same commands
# --------------------------------------------------------------------------
# Written again from this session, the file must give the same commands,
# and those of its mode: the clk period and the test_mode value.
set period     [dict get {func 909 shift 10000 capture 909 mbist 909} $mode]
set test_mode  [dict get {func 0 shift 1 capture 1 mbist 0} $mode]
set commands   [commands_of $sdc]
if {!$failed} {
    write_sdc -mode written $again
    set rewritten [commands_of $again]
    if {$rewritten ne $commands} {
        set first [lsearch -exact -not [lmap a $commands b $rewritten {expr {$a eq $b}}] 1]
        lappend faults "written again it differs from line [expr {$first + 1}] of its commands: [lindex $rewritten $first]"
    }
}
if {![llength [lsearch -all -regexp $commands "^create_clock -name clk -period ${period}(\\.0+)? "]]} {
    lappend faults "no clk of $period ps"
}
if {![llength [lsearch -all -regexp $commands "^set_case_analysis $test_mode \\\[get_ports \\{test_mode\\}\\\]"]]} {
    lappend faults "test_mode is not held at $test_mode"
}

# --------------------------------------------------------------------------
#  Same constraints as the project's
# --------------------------------------------------------------------------
# The project constraints are read with the mode set into a mode of their
# own, and both are written by the timer, so that every clock, port delay,
# case value, exception, derate, drive and load compares as the timer holds
# it. Two items are left out. The reference pin of a port delay is the
# register nearest the mean arrival of the routed tree, which this session
# has no parasitics to find. The written file's set_propagated_clock comes
# from the report session, which propagates the clocks after reading the
# constraints, as every stage from the clock tree on does.
set left_out {set_propagated_clock}

# Both files come from one writer, which could drop a kind of constraint
# from both. Every constraint command that the project constraints run is
# counted, and each kind must appear in what the timer writes.
set traced {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
    set_input_delay set_output_delay set_case_analysis set_false_path set_multicycle_path
    set_max_delay set_min_delay set_disable_timing set_timing_derate set_driving_cell set_load
    set_input_transition set_max_transition set_max_capacitance set_max_fanout
}
set ran {}
proc count_run {command args} {
    dict incr ::ran [lindex $command 0]
}

if {!$failed} {
    set ::env(RIMU_MODE) $mode
    foreach command $traced {
        if {[info commands $command] ne ""} {
            trace add execution $command enter count_run
        }
    }
    set project_faults [read_faults "project constraints do not read" {read_sdc -mode project $::env(PROJECT_SDC)}]
    foreach command $traced {
        if {[info commands $command] ne ""} {
            trace remove execution $command enter count_run
        }
    }
    unset ::env(RIMU_MODE)
    if {[llength $project_faults]} {
        set faults [concat $faults $project_faults]
    } else {
        write_sdc -mode project $project
        set held {written {} project {}}
        set kinds {}
        foreach {side path} [list written $again project $project] {
            foreach constraint [constraints_of $path] {
                set kind [lindex [split $constraint " "] 0]
                if {$kind ni $left_out} {
                    dict set held $side $constraint $kind
                    dict set kinds $kind 1
                }
            }
        }
        dict for {kind count} $ran {
            if {![dict exists $kinds $kind]} {
                lappend faults "the project constraints ran $kind $count times, and the timer wrote none"
            }
        }
        if {![dict size $ran]} {
            lappend faults "no constraint command of the project constraints was counted"
        }
        foreach {from to word} {project written lost written project added} {
            dict for {constraint kind} [dict get $held $from] {
                if {![dict exists [dict get $held $to] $constraint]} {
                    lappend faults "$word in writing: $constraint"
                }
            }
        }
        puts [format "%-24s %8s %8s %8s" kind written project ran]
        foreach kind [lsort [dict keys $kinds]] {
            set counts [lmap side {written project} {
                llength [lsearch -all -exact [dict values [dict get $held $side]] $kind]
            }]
            puts [format "%-24s %8d %8d %8s" $kind {*}$counts [expr {[dict exists $ran $kind] ? [dict get $ran $kind] : "--"}]]
        }
    }
}

# --------------------------------------------------------------------------
#  Verdict
# --------------------------------------------------------------------------
foreach fault $faults {
    puts "fault: $fault"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts "$verdict  checks.handoff_sdc.$design.$mode  [llength $commands] commands in [file tail $sdc], [llength $faults] faults"
if {[llength $faults]} {
    error "sdc_readback: $sdc does not stand alone"
}
