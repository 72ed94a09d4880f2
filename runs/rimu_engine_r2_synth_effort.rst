..
   ==========================================================================
   rimu_engine_r2_synth_effort.rst : synthesis effort and leakage price
   ==========================================================================

===============================================
Run r2: Synthesis Effort and the Engine's Slack
===============================================

1. Cause
========

After run r1b the placed engine missed the period by 90 ps, and its paths are
logic inside a lane rather than wire: the damping arithmetic from the old
message to the damped message (``old_value_q`` to ``carried_q``), and the
message conversion into the message macros' write registers
(``new_value_q`` to ``u_msg_*.write_data_q``). Synthesis builds that
arithmetic, so three synthesis settings were placed side by side with the
layout settings of r1b: high effort, a lower price on leakage (0.01 in place
of 0.04, which should let synthesis take more SLVT cells), and both.

2. Result
=========

The results after detailed placement are given in the following table. The
leakage price did not raise the SLVT share and did not help, and high effort
alone took the worst slack from -90.3 to -17.1 ps.

=====  ========  ========  =======  ========  =======  =======  =======
Run    Effort    Leakage   Cells    SLVT      WNS ps   TNS ps   Hold ps
=====  ========  ========  =======  ========  =======  =======  =======
r1b    medium    as is     62,012   5.4%      -90.3    -4,442   -1.9
r2a    medium    0.01      61,401   5.8%      -62.9    -1,240   -4.2
r2b    high      0.01      59,739   5.6%      -81.4    -2,802   +14.6
r2     high      as is     60,105   6.4%      -17.1    -209     +9.2
=====  ========  ========  =======  ========  =======  =======  =======

The same settings give the same netlist and the same placement at 4 and at
8 threads, so the table compares settings and not draws. The spread between
r2a and r2b shows, however, that a single setting moves the slack by some
tens of ps either way, and r2's margin over the goal is no larger than that.

Synthesis of r2 gave 55,928 cells (55,920 standard cells and 8 macros),
6,919 flops, 9,200 latches of the FIFO and its 20 clock gates, 10,444.6 um2
of Liberty cell area and 5.1% SLVT cells, in under two minutes of CPU. The
floorplan then gave a core of 156.60 x 154.44 um (aspect 1.01) at 45.8% with
flops counted as scan flops, and placement ended at 47.1%. The picture is
``rimu_engine_r2_place.png``, drawn by ``flow/lib/picture.tcl``.

The worst endpoints of r2 are::

    g_lane[4].u_lane.carried_q[6]$_DFFE_PP_/D   (SDFHx1_ASAP7_75t_L)  -17.12
    u_msg_0.write_data_q[16]$_DFFE_PP_/D        (SDFHx1_ASAP7_75t_L)  -16.78
    g_lane[30].u_lane.carried_q[6]$_DFFE_PP_/D  (SDFHx1_ASAP7_75t_L)  -14.20
    g_lane[12].u_lane.carried_q[7]$_DFFE_PP_/D  (SDFHx2_ASAP7_75t_R)  -13.87

Of the 30 endpoints that miss, 27 are ``carried_q`` bits of the lanes and 3
are message write registers.

3. Decision
===========

The engine is synthesized at high effort, and the leakage price stays at its
default. The placed engine meets the goal of -45 ps, but the two lane paths
are as long as the period in logic alone, and the clock tree, routing and
hold repair still have to fit into the remaining margin. They are returned
to the RTL as paths to cut (section 4).

4. Paths for the RTL
====================

The paths that set the engine's period at placement are listed in the
following table, with the worst slack seen in r1b and r2.

=================================================  ==========  ========
Path                                               r1b ps      r2 ps
=================================================  ==========  ========
``g_lane[*].u_lane.old_value_q`` to ``carried_q``  -90.3       -17.1
``g_lane[*].u_lane.new_value_q`` to                -0.7        -16.8
``u_msg_*.write_data_q``
``u_sequencer.longest``                            -44.2       met
``u_decision.weight_count``                        -7.0        met
=================================================  ==========  ========
