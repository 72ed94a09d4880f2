..
   ==========================================================================
   rimu_bpd_r7_signoff.rst : make signoff on the bench with BIST checks
   ==========================================================================

=================================================
Run r7: make signoff on the Bench with BIST Checks
=================================================

1. Run
======

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of commit 1badb42 with
an empty build folder. Since run r6 the top's bench compares the BIST
results with ``!==`` and loads a program with an unused element ahead of a
used one, the scan wire check counts clock gates' test enables and the
serial-mode muxes, and the own checks gained the BIST controller's mutant
check. The RTL and every flow script are those of r6, and both levels were
rebuilt unchanged: each figure of the engine's run equals that of r14, and
each figure of the top's run that of r6, but for the simulators' times. The
layout picture of r6 (``rimu_bpd_r6_route.png``) therefore stands for this
run.

The times of the steps are given in the following table.

=====================================================  ==========  ==========
Step                                                   Start       Took
=====================================================  ==========  ==========
Engine synthesis, flow to GDS, views (four threads)    03:49:57    4 min
Top synthesis and flow to GDS (six threads)            03:54       3 min
Engine whole sign-off run                              03:57       21 min
Top whole sign-off run                                 04:18:36    61 min
Own checks (``make checks``)                           05:19:43    61 min
=====================================================  ==========  ==========

The whole target took 151 min (9,059 s). From 05:32 a second drc run of
the top ran beside the own checks (section 4), which slowed them.

An earlier clone of 9579eb4, placed where the locked limits could not be
found, was stopped during its engine run because its lock check read N/A.

2. Results
==========

The engine's run ended in ``SIGNOFF PASS rimu_engine: 27 passed`` and the
top's in ``SIGNOFF PASS rimu_bpd: 29 passed``, with frozen, antenna,
rebuilt, faults and record not applicable at the top. The top's levels
check read the engine's run of the same clone as passed. The figures that
the bench sets are given in the following table.

===============================  ====================  ====================
Figure                           r6                    r7
===============================  ====================  ====================
Bench runs                       14 of 14 items        14 of 14 items
Gate simulation                  18 of 18 items        18 of 18 items
Mutants, control                 28/30, 18/20          28/30, 18/20
Coverage, lines and branches     99.5%, 99.4%          99.5%, 99.4%
Power, TT, workload              630.0 mW              630.0 mW
===============================  ====================  ====================

The survivors are those of r6 (2, 16, 90 and 101). The mutant check still
puts no mutant in ``rimu_mbist`` (its note is that of r6), so
``signoff/pending`` holds that item as a tool row, and the own check of
section 3 stands in for it. The drc check ran the deck on 512 of the die's
2,556 windows, as its note gives.

3. Own checks
=============

The own checks gave 27 passed, 0 failed and 3 open. The lines that are new
or changed since r6 are::

    PASS  checks.mbist_mutants  27 of 30 mutants of rimu_mbist.sv caught by 5 runs, at least 26 needed
    FAIL  checks.scan_wire.rimu_engine     4.07% of routed signal wire (9687 um scan nets and 5301 um of SI branches, of 367961 um), under 4%
    FAIL  checks.scan_wire.rimu_bpd        12.25% of routed signal wire (18340 um scan nets and 2569 um of SI branches, of 170750 um), under 4%

The two scan wire lines come from the corrected check of run r15 on the
same layouts as before. Every other check gave the figures of r6: flat
setup +41.3 ps and hold +10.7 ps, the port skew -70.6 ps, scan shift and
capture through all 24 chains, and March C- on all 64 macros in 2,727
cycles at gate level. The three misses and the tool row stand in
``signoff/pending``, and the target ended as follows::

    open: 3
    checks: 27 passed, 0 failed
    not signed off: checks open: 3 tool rows open: 1

4. Second drc draw
==================

``signoff run signoff/rimu_bpd.toml --only drc --seed 2 -j 8`` ran on the
same GDS in 48 min and passed on another 512 of the die's 2,556 windows::

    PASS  drc          3 of 3 items passed, 2876 s
            note: the deck ran on 512 of the die's 2556 windows; --seed draws others

The two draws were not compared, so together they cover between 512 and
1,024 windows.

Both whole runs were made with ``--record``. Their figures equal those of
r14 and r6 in ``runs/signoff.csv``, which the clone left unchanged.
