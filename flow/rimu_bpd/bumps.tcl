# ==========================================================================
#  bumps.tcl : bump feed points on the M9 straps
# ==========================================================================

source flow/rimu_bpd/setup.tcl
flow::load_stage 2_2_pdn

# Bumps stand on a 50 um checkerboard over the die, VDD where column plus
# row is even. Each feeds its own net's M9 straps under its 16 um pad, at
# the pad's centre line.
set block [ord::get_db_block]
set die   [$block getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc straps {net} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend found [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
                                   [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
            }
        }
    }
    return $found
}

set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
foreach net {VDD VSS} {
    set straps [straps $net]
    foreach bump [bump_centres $net] {
        lassign $bump x y
        set found 0
        foreach strap $straps {
            lassign $strap lx ux ly uy
            set centre [expr {($lx + $ux) / 2}]
            if {abs($centre - $x) <= $bump_pad / 2 && $y >= $ly && $y <= $uy} {
                dict lappend points $net [format {["M9", %.3f, %.3f]} $centre $y]
                incr found
            }
        }
        if {!$found} {
            error "bumps: no $net strap under the bump at $x $y"
        }
        dict incr bumps $net
    }
}

set out [open $::env(BUMPS_FILE) w]
puts $out "# =========================================================================="
puts $out "# [file tail $::env(BUMPS_FILE)] : bump feed points, written by bumps.tcl"
puts $out "# =========================================================================="
puts $out ""
puts $out [format "# Die %.3f x %.3f um, %d VDD and %d VSS bumps." $width $height [dict get $bumps VDD] [dict get $bumps VSS]]
puts $out ""
puts $out "\[power\]"
foreach net {VDD VSS} {
    puts $out "sources.$net = \["
    puts $out "    [join [dict get $points $net] ",\n    "]"
    puts $out "\]"
}
close $out
puts "bumps: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps, [llength [dict get $points VDD]] and [llength [dict get $points VSS]] feed points"
