..
   ==========================================================================
   rimu_bpd_r6_signoff.rst : make signoff from a fresh clone
   ==========================================================================

==============================================
Run r6: Both Levels Rebuilt by make signoff
==============================================

1. Run
======

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of commit 9c81880 with
an empty build folder. It rebuilt both levels from the RTL, made one whole
sign-off run of each with ``--record`` and then ran the project's own
checks. The engine is that of run r14 (chains and ``scan_en`` tree built
again on its legal placement), and the top was laid out against its views
and merged with its GDS. The top's flow and settings are those of r3d and
r5, so the top changed only as the engine's views led it. The picture is
``rimu_bpd_r6_route.png``.

The times of the steps are given in the following table.

=====================================================  ==========  ==========
Step                                                   Start       Took
=====================================================  ==========  ==========
Engine synthesis, flow to GDS, views (four threads)    23:26:51    4 min 4 s
Top synthesis and flow to GDS (six threads)            23:30:55    2 min 53 s
Engine whole sign-off run                              23:33:48    19 min 36 s
Top whole sign-off run                                 23:53:24    55 min 53 s
Own checks (``make checks``)                           00:49:17    51 min 0 s
=====================================================  ==========  ==========

Two earlier clones were stopped before their top run: one of 4c0c90e (the
layouts of r12 and r5), whose engine run gave SIGNOFF PASS, and one of
310719e, whose engine run failed eight checks on the tree buffers' names
(run r14's record, section 4).

2. Results
==========

The top run ended in ``SIGNOFF PASS rimu_bpd: 29 passed``, with frozen,
antenna, rebuilt, faults and record not applicable. Its levels check read
the engine's run of the same clone as passed. The figures are given in the
following table, beside those of r5.

===============================  ====================  ====================
Figure                           r5                    r6
===============================  ====================  ====================
Setup slack, SS                  +57.0 ps              +68.2 ps (func,
                                                       capture and mbist)
Hold slack, FF                   +11.2 ps              +10.9 ps (every mode)
Clock skew, insertion            15.2 ps, 459.8 ps     10.2 ps, 431.8 ps
Port skew (sign-off's measure)   6.6 ps                4.9 ps
Power, TT, workload              626.1 mW              630.0 mW (engines at
                                                       77.99 mW each)
Static drop                      1.62% (11.36 mV)      1.63% (11.43 mV)
DRC, LVS                         0, 7 of 7 items       0, 7 of 7 items
Router violations                0                     0
Gate simulation                  18 of 18 items        18 of 18 items
Mutants, control                 28/30, 18/20          28/30, 18/20
Coverage, lines and branches     99.5%, 99.4%          99.5%, 99.4%
Placed cells, utilization        14,351, 79.3%         14,225, 79.3%
Wire                             --                    170,612 um
===============================  ====================  ====================

The drc check ran the deck on 512 of the die's 2,556 windows, as its note
gives. The four surviving mutants are those of r5 (2, 16, 90 and 101), for
the reasons given in the top bench's notes. The mutants check also notes
that it put no mutant in ``rimu_mbist``::

    note: no mutant inside rimu_mbist: the simulator reads Yosys's negative-offset part-select of the indexed fail-bit write from offset 0, so the unmutated model drops the fail bits of engines 1 to 7 and the mbist runs fail

So the BIST controller's RTL is not judged by mutants. The RTL simulation,
the gate simulation and the gate-level BIST check read those fail bits
right.

3. Own checks
=============

The same checks ran beside the sign-off runs at the same commit, on copies
of this clone's final layouts (``make checks`` with ``BUILD`` set to the
copy, 57 min): 26 passed, 0 failed and 2 open. The lines that changed since
r5 are::

    PASS  checks.scan_wire.rimu_engine     3.83% of routed signal wire (8757 um scan nets and 5348 um of SI branches, of 367961 um), under 4%
    FAIL  checks.scan_wire.rimu_bpd        7.39% of routed signal wire (10051 um scan nets and 2569 um of SI branches, of 170750 um), under 4%
    PASS  checks.flat_timing.func  setup 41.3 ps (func_slow), hold 10.7 ps (func_fast)
    PASS  checks.flat_timing.shift  setup 191.9 ps (shift_slow), hold 10.7 ps (shift_fast)
    FAIL  checks.port_skew  worst -70.6 ps from u_selector.west_valid[0]$_SDFF_PP0_ to u_engine_4/stream_go_q$_DFF_P_ (func_slow), at most 30
    PASS  checks.mbist_gates.march_c  64 of 64 macros pass March C- in 2727 cycles (limit 6000), bench passed

The two misses stand in ``signoff/pending``. The clone's own checks gave
the same verdicts and figures (section 4).

4. make signoff
===============

The whole target took 133 min 26 s. Its own checks ended as follows, and
the target failed on the two open rows, as a check left open is a miss::

    open: 2
    checks: 26 passed, 0 failed
    not signed off: checks open: 2

The figures of both runs were written to ``runs/signoff.csv``, which is
committed from this clone.
