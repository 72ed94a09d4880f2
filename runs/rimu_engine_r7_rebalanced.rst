..
   ==========================================================================
   rimu_engine_r7_rebalanced.rst : placement of the rebalanced engine RTL
   ==========================================================================

==============================================
Run r7: Placement of the Rebalanced Engine RTL
==============================================

1. Run
======

The engine RTL of commit df1ab7b cuts the lane paths that runs r1 to r6
returned: phase B now forms the damped message as one sum of two products,
and the new posterior a cycle later. It went through the flow of run r6
unchanged, from an export of that commit. The picture is
``rimu_engine_r7_place.png``, drawn by ``flow/lib/picture.tcl``.

2. Result
=========

The figures of each stage are given in the following table, against run r6
on RTL 0a5d42e.

============================  =================  =================
Figure                        r6 (0a5d42e)       r7 (df1ab7b)
============================  =================  =================
Synthesis cells               55,928             51,317
Flops                         6,919              7,144
FIFO latches                  9,200              9,180
Clock gates                   20                 20
Synthesis area (Liberty)      10,444.6 um2       10,048.3 um2
SLVT share, synthesis         5.1%               4.3%
Core                          156.60 x 154.44    151.20 x 154.44
Utilization, floorplan        45.8%              45.9%
Placed cells                  60,333             54,559
SLVT share, placed            5.8%               5.3%
Utilization, placed           47.1%              46.9%
Setup WNS                     -11.3 ps           -13.1 ps
Setup TNS                     -124.4 ps          -27.2 ps
Hold WNS (ideal clock)        -3.0 ps            -3.0 ps
Chains                        2,306 to 2,307     2,381 to 2,382
============================  =================  =================

Four endpoints miss. The worst path now starts at a message macro's read
register on the east edge and ends at a lane's magnitude register, and about
a third of it is wire::

    ^ u_msg_1.read_data[61]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   8.4 fF   102.3
    v _073604_/Y (INVx1_ASAP7_75t_L)                            7.6 fF   167.0
    v _073657_/Y (OA33x2_ASAP7_75t_R)                                    868.1
    v g_lane[20].u_lane.check_magnitude[3]$_DFF_P_/D                     slack -13.1

The other three are ``g_lane[7].u_lane.scaled_new_q[7]`` (-6.2 ps),
``scaled_new_q[8]`` (-5.5 ps) and ``g_lane[20].u_lane.check_magnitude[4]``
(-2.5 ps).

The IR estimate of run r4 on this placement gives 1.55 mV on VDD at the 99%
point and a worst drop of 17.8 mV, again at the FIFO's clock gates; the
cells draw 33.2 mW at an activity of 0.2.

3. Paths for the RTL
====================

The lane paths of r1 to r6 are gone. The worst path is now the message read
register to the lane's subtraction and magnitude, which crosses the core from
the message column: a register on the lane side of that crossing, or the
magnitude moved a stage later, would take it off the critical list.
