# ==========================================================================
#  sdc_readback.tcl : a written mode SDC read back on its own
# ==========================================================================

set design $::env(DESIGN)
set mode   $::env(MODE)
set sdc    $::env(SDC_FILE)
set again  [file rootname $::env(LOG_FILE)]_again.sdc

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

# --------------------------------------------------------------------------
#  Read back
# --------------------------------------------------------------------------
# The session has no mode variable, so a file that still needs one fails
# here. Any warning fails it too, as a name that matches nothing would.
unset -nocomplain ::env(RIMU_MODE)
set faults {}
utl::redirectStringBegin
set failed [catch {read_sdc $sdc} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
    lappend faults "does not read: $message"
}
foreach line [lsearch -all -inline -regexp [split $log "\n"] {(?i)warning|error}] {
    lappend faults "reads with: $line"
}

# --------------------------------------------------------------------------
#  Same constraints
# --------------------------------------------------------------------------
# Written again from this session, the file must give the same commands,
# and those of its mode: the clk period and the test_mode value.
set period     [dict get {func 909 shift 10000 capture 909 mbist 909} $mode]
set test_mode  [dict get {func 0 shift 1 capture 1 mbist 0} $mode]
set commands   [commands_of $sdc]
if {!$failed} {
    write_sdc $again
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

foreach fault $faults {
    puts "fault: $fault"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts "$verdict  checks.handoff_sdc.$design.$mode  [llength $commands] commands in [file tail $sdc], [llength $faults] faults"
if {[llength $faults]} {
    error "sdc_readback: $sdc does not stand alone"
}
