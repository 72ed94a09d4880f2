..
   ==========================================================================
   rimu_engine_r1_first_place.rst : first placement of the engine
   ==========================================================================

=====================================
Run r1: First Placement of the Engine
=====================================

1. Run
======

The engine RTL of commit 0a5d42e went through the whole flow to detailed
placement: synthesis at medium effort, floorplan, power grid, global and
detailed placement with design repair. The layout picture is
``rimu_engine_r1_place.png``, drawn from the placed DEF by
``flow/lib/picture.tcl``.

2. Result
=========

The placed engine missed the period by 77 ps, on 65 endpoints. The worst
path runs inside one lane, from the old message to the damped message
(``g_lane[26].u_lane.old_value_q[0]`` to ``carried_q[6]``), through some 25
cells of adders with almost no wire::

    ^ g_lane[26].u_lane.old_value_q[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)   51.4
    ^ _061010_/Y (XNOR2xp5_ASAP7_75t_SL)                                  226.1
    v _072853_/Y (NOR2xp33_ASAP7_75t_SL)                                  292.0
    ^ _081617_/Y (XOR2xp5_ASAP7_75t_L)                                    538.6
    v g_lane[26].u_lane.carried_q[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)      935.1
                                                      slack (VIOLATED)    -76.9

The small xp cells on this path were not in the synthesized netlist, which
had none of them. The placement repairs had put in 12,667, because the layout
stages did not bar the cells that synthesis bars.

3. Fix
======

The layout stages now read the same list of barred cells as synthesis, less
the scan flops, which the floorplan puts in. Run r1b repeats r1 with that
change. It has no xp cell and times slightly worse, since the repairs lose
some small cells, as the following table shows.

=====  ==========  =========  ===========  =========
Run    xp cells    WNS ps     TNS ps       Hold ps
=====  ==========  =========  ===========  =========
r1     12,667      -76.9      -1,617.3     +4.9
r1b    0           -90.3      -4,442.0     -1.9
=====  ==========  =========  ===========  =========

The paths were then taken up at synthesis, in run r2.

4. Not checked
==============

The clock is ideal and the wires are estimated from placement. Hold is
repaired with the clock tree, so the hold figures are not yet judged.
