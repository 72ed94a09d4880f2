..
   ==========================================================================
   rimu_engine_r8_pipelined.rst : placement of engine RTL 85c2dc6
   ==========================================================================

=======================================
Run r8: Placement of Engine RTL 85c2dc6
=======================================

1. Run
======

Commit 85c2dc6 pipelines the engine's iteration figures and hard-decision
counts, after run r7's lane paths were cut. It went through the flow of run
r7, from an export of that commit. The flow's reports now keep the FIFO
latches apart: a latch that borrows reads zero slack, so the worst slack of
the whole design shows 0.0 ps whenever every latch meets, and the flops'
worst slack is given beside it. The picture is ``rimu_engine_r8_place.png``,
drawn by ``flow/lib/picture.tcl``.

2. Result
=========

The placed engine meets the period at an ideal clock. The figures of each
stage are given in the following table.

============================  =================  =================  =================
Figure                        Floorplan          Global placement   Placement
============================  =================  =================  =================
Cells                         52,399             55,149             55,600
SLVT share                    2.6%               6.0%               5.9%
Utilization                   45.8%              46.8%              46.9%
Worst flop setup slack        +29.2 ps           -10.4 ps           +7.8 ps
Setup TNS                     0.0 ps             -10.9 ps           0.0 ps
Hold WNS (ideal clock)        -11.4 ps           -3.0 ps            -3.0 ps
============================  =================  =================  =================

Synthesis gave 52,407 cells (52,399 standard cells and 8 macros), 7,204
flops, 9,180 FIFO latches and 20 clock gates, 10,105.6 um2 of Liberty cell
area and 2.6% SLVT cells. The core is 156.60 x 150.12 um (aspect 1.04), and
the chains hold 2,401, 2,401 and 2,402 flops. The worst flop ends are::

    g_lane[0].u_lane.check_magnitude[1]$_DFF_P_/D  (SDFHx4_ASAP7_75t_SL)   7.83 (MET)
    g_lane[16].u_lane.check_magnitude[6]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)  10.30 (MET)
    g_lane[24].u_lane.damped_q[5]$_DFF_P_/D        (SDFHx1_ASAP7_75t_R)   10.63 (MET)

The worst still starts at a message read register (``u_msg_0.read_data[0]``)
and crosses the core to a lane's magnitude register, as in r7, now with
7.8 ps to spare. The worst hold end is the lockup latch of a chain, reached
from ``scan_in`` with no delay.

The IR estimate of run r4 on this placement gives 1.43 mV on VDD at the 99%
point and a worst drop of 23.4 mV at the FIFO's clock gates, with the cells
at 33.7 mW.

3. Not checked
==============

The margin of 7.8 ps is less than the spread of placements between settings
seen in run r2, and the clock tree, routing and hold repair are still to
come. Shift, capture and memory-test modes are not timed in the flow before
the clock tree, nor the fast corner.
