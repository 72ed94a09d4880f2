..
   ==========================================================================
   rimu_bpd_r1_place.rst : first placements of the top level
   ==========================================================================

================================================
Run r1: First Placements of the Top Level
================================================

1. Runs
=======

The top was synthesized with the engine as a black box and placed with
``make place-top`` against an abstract and timing models written from the
placed engine (``flow/rimu_bpd/engine_views.tcl``). Clocks are ideal and the
engine's timing comes from its placed netlist, so every slack here is an
estimate. Three placements decided where ``rst_n`` enters the die, and the
floorplan check decided how the engine columns are spaced.

2. Reset pin
============

``rst_n`` has no input delay. It is bounded by a 909 ps ``set_max_delay``
to everything it reaches, and ``syn_ready`` is gated by the pin, so the
pin-to-pin path to the west edge has 909 - 410 = 499 ps. Synthesis merges
each reset synchronizer's test bypass with the logic behind it (an OA222
with a redundant ``async | held`` term), so ``test_mode`` held low does not
cut the pin from the core's registers in the functional mode, and the bound
reaches the selector at the east end as well.

The placed figures are given in the following table (SS, after placement
repair, ideal clocks). Runs r1a and r1b placed the top RTL of 3b8e19e
against an earlier engine of 158.760 x 157.680 um; r1c is the run of
section 4.

======  ===================================  =======================================  ========
Run     rst_n pin                            Worst path                               Slack ps
======  ===================================  =======================================  ========
r1a     anywhere on the south edge           rst_n to ``syn_ready``                   -170.6
r1b     west end of the south edge           rst_n to ``u_selector.corr_valid``/D     -180.7
r1c     beside clk, at the south centre      ``u_fanout.discarding``/D (clk)          +36.7
======  ===================================  =======================================  ========

Lines of the r1c report::

    syn_ready (output)                    499.00  462.66   36.34 (MET)
    u_fanout.discarding$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  835.75  790.03   45.73 (MET)

The pin now stays within 40 um of the die's centre line. The bypass merge
is still open: it costs the functional mode a false bound, and sign-off's
crossing search fails the reset scheme on it.

3. Engine columns
=================

Each engine origin was rounded down to the 0.432 um grid on its own, which
left one channel at 12.312 um, over the 12 um limit. The floorplan check
(``make check-floorplan-top``) failed on it. The column and row pitches are
now rounded down once, which gives channels of 11.664 um and a spine of
11.880 um.

4. Result
=========

The placed top of run r1c is given in the following table (RTL f27accf,
engine of 153.360 x 156.060 um).

================================  ======================
Figure                            Value
================================  ======================
Die                               700.920 x 350.460 um
West, south band                  34.13 um, 20.25 um
Cells (taps apart)                11,479
Scan flops, lockup latches        3,056, 4
Chains at the boundary            24 of 2,521 to 2,523
Setup WNS, TNS (SS, ideal)        +36.7 ps, 0
Hold WNS (SS, ideal)              +0.2 ps
================================  ======================

A static drop estimate (``make ir-top``) fed each rail at its own bumps,
with every net toggling 0.2 times a cycle and every engine at its placed
estimate of 42.9 mW (engine run r4). At 351 mW in all, the worst drop is
5.16 mV on VDD and 4.97 mV on VSS at 0.70 V, 0.74% and 0.71%, against the
top's share of 2.0%.

5. Open
=======

The clock tree, routing and the workload's own power are not run. The
engine views come from the placed engine, not the routed one, and include
the engine's input driver in their arcs.
