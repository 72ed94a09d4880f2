..
   ==========================================================================
   rimu_bpd_r12_spares.rst : spare cells at the top
   ==========================================================================

==============================
Top Run r12: Spare Cells
==============================

1. Change
=========

The top carries spare cells as the engine of run r17 does, placed by the
same procedure from one call in its placement script (Rimu-BPD
Specification, section 8.4). Its kit has seventeen cells (four INVx2, two
each of NAND2x1, NOR2x1, AO22x1, SDFHx1 and BUFx2, one BUFx4 and the two
tie cells). The 21 islands stand along the spine: eight along the selector
chain, two at the BIST controller, one at the TAP, two at the ring node
and configuration master, four along the syndrome fan-out and four along
the replay spine. They hold 357 cells of 40.11 um2. The spare flops take
``clk`` in every island but the TAP's (``tck``) and the east part of the
ring node's (``ring_clk``). The top was laid out against the views of
engine r17.

2. Results
==========

The top ran through its whole flow on four threads. The figures of r8 and
r12 are given in the following table. Setup is the worst flop slack at SS
and hold the worst at FF, from the flow's extracted timing.

=================================  ====================  ====================
Figure                             r8 (engine r16)       r12 (engine r17)
=================================  ====================  ====================
Cells without spares               14,100                14,320
Spare cells, area                  --                    357, 40.11 um2
Standard-cell area, spares aside   2,157.72 um2          2,178.66 um2
Utilization, macros counted        79.29%                79.31%
SLVT share                         5.2%                  4.1%
Setup, func at SS                  +56.0 ps              +30.3 ps
Hold, worst at FF                  +12.6 ps              +10.7 ps
Shift setup at SS                  +187.2 ps             +212.7 ps
Overflow, router markers           0, 0                  0, 0
Scan wire                          11.88%                11.71%
=================================  ====================  ====================

The worst setup path runs from an engine output into the selector, through
two hold buffers that repair put in for the FF corner::

    Startpoint: u_engine_5 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_selector.pair_rank[19]$_DFFE_PP_
     12    6.0   74.8  373.1  630.7 v u_engine_5/res_ok (rimu_engine)
      1    1.0   12.4   31.8 1218.6 v hold4396/Y (BUFx2_ASAP7_75t_R)
      1    0.8   11.5   29.6 1248.2 v hold4576/Y (BUFx2_ASAP7_75t_R)
                                30.3   slack (MET)

The path still meets, with 30.3 ps to spare. The engine's model of r16 was
not kept, so the share of the 26 ps that the new engine model, the spare
islands in the spine and repair's hold buffers each take was not found.

3. Checks
=========

The project's targets check on the routed top gave::

    PASS  checks.slvt.rimu_bpd             4.1% SLVT (581 of 14320 cells), at most 32%
    PASS  checks.channels.rimu_bpd         widest of 10 channels 11.988 um, at most 12
    PASS  checks.chain_count.rimu_bpd      24 chains at the boundary, at most 26
    FAIL  checks.scan_wire.rimu_bpd        11.71% of routed signal wire (17514 um scan nets and 2521 um of SI branches, of 171116 um), under 4%
    cells: 14320 without spares, 357 spare cells of 40.11 um2

The scan wire stays open in ``signoff/pending`` with its cause, as in r8.
The flat timing check across engine r17 and top r12, with extracted
parasitics at both levels and propagated clocks, gave::

    PASS  checks.flat_timing.func  setup 31.5 ps (func_slow), hold 10.1 ps (func_fast)
    FAIL  checks.port_skew  worst -66.7 ps from u_selector.west_engine[1]$_DFF_P_ to u_engine_0/stream_go_q$_DFF_P_ (func_slow), at most 30; mean insertion at the slower corner top 444.5 ps, engines 408.4 ps
    PASS  checks.flat_timing.shift  setup 212.7 ps (shift_slow), hold 10.1 ps (shift_fast)
    PASS  checks.flat_timing.capture  setup 31.5 ps (capture_slow), hold 10.1 ps (capture_fast)
    PASS  checks.flat_timing.mbist  setup 31.5 ps (mbist_slow), hold 10.1 ps (mbist_fast)

The port skew stays open in ``signoff/pending`` too, at -66.7 ps in place
of r8's -82.7 ps. Flat setup went from +28.3 ps (r8 with engine r16) to
+31.5 ps and flat hold from +11.2 ps to +10.1 ps.

The scan check through all 24 chains of the top and the engines passed,
with the spare flops of both levels (288 in the engines, 42 at the top)
held to their ties::

    PASS  checks.scan_shift.rimu_bpd  24 chains of 2540 to 2542 flops, 24 out after exactly their length, pattern 256 bits, seed 1
    PASS  checks.scan_capture.rimu_bpd  115840 of 115840 engine flop captures with scan_en low (2 at-speed pulses), 5896 top captures, 0 faults, 330 spare flops tied

4. Sign-off checks
==================

The sign-off command ran on the top's trial layout with a subset of its
checks (``--only lvs,slack,constrained,electrical,clocks,corners,parasitics,sdc,exceptions,structure,placement,macros,grid,routing,equiv,rtl,goals --out build/so_r9 -j 4``).
Sixteen passed::

    PASS  structure    7 of 7 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  rtl          6 of 6 items passed, 95 s
    PASS  lvs          7 of 7 items passed, 1064 s
    PASS  slack        90 of 90 items passed, 1130 s
    PASS  constrained  33 of 33 items passed, 1534 s
    PASS  routing      6 of 6 items passed, 1854 s
    ERROR goals        1 of 5 items passed, 0 s
    SIGNOFF FAIL rimu_bpd (not signed off): 16 passed; failed: goals; not run: lock, design, bench, coverage, mutants, gatesim, size, crossings, frozen, antenna, power, ir, drc, rebuilt, levels, faults, record

The goals check failed because the subset left out the bench, whose
figures four of its five goals read. The die goal passed (247,160.7 um2,
at most 247,500). A second run, ``--only bench,goals --out build/so_r9b``,
passed the bench (14 of 14) and the four bench goals, and failed the die
goal for want of a layout figure::

    figures: bench_window_interval_cycles=2200 bench_iteration_cycles=160 bench_workload_from_ns=67700 bench_workload_to_ns=73766 bench_decode_latency_cycles=2246 bench_mbist_cycles=2727
    ERROR goals        4 of 5 items passed, 0 s

Every goal is therefore met on one of the two runs, but no single run
passed the goals check. Sign-off read setup +36.1 ps and hold +10.5 ps
(r8: +60.6 ps and +12.3 ps), port skew 4.3 ps and 14,677 placed cells,
spares counted.

5. Not checked
==============

No whole sign-off run was made of the top, so the top of r12 is not
signed off. Its drc, gatesim, crossings, power, ir, mutants and coverage
checks were not run, nor the levels check, which needs a whole run of
engine r17. ``make equiv-top`` proves the synthesized top, which holds no
spare cells; the final netlist with its spares rests on sign-off's equiv
and rtl checks above.

.. figure:: rimu_bpd_r12_route.png

   Routed top level of run r12.
