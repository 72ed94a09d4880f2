..
   ==========================================================================
   rimu_bpd_r8_signoff.rst : make signoff with spanning-tree scan enables
   ==========================================================================

===================================================
Run r8: make signoff with Spanning-Tree Scan Enables
===================================================

1. Run
======

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of commit a586f6d with
an empty build folder, on a machine that held none of the earlier results.
Since run r7 the engine's ``scan_en`` tree is built along the spanning tree
of its loads (run r16, ``rimu_engine_r16_scan_tree.rst``), the top's
``scan_en`` is built the same way in place of the tree that repair buffers
as a timed net, and the engine's scan wire row has left
``signoff/pending``. The RTL is that of r7.

The times of the steps are given in the following table.

=====================================================  ==========  ==========
Step                                                   Start       Took
=====================================================  ==========  ==========
Engine synthesis, flow to GDS, views (four threads)    08:21:11    7 min
Top synthesis and flow to GDS (six threads)            08:28:48    6 min
Engine whole sign-off run                              08:35       42 min
Top whole sign-off run                                 09:17       91 min
Own checks (``make checks``)                           10:48       81 min
=====================================================  ==========  ==========

A second drc run of the top (section 5) ran beside the sign-off runs and
the checks on four cores from 08:35, which slowed them against run r7.

Two earlier clones were stopped, by the project and not by a fault: one of
7e2dcad, once its engine had been built (its final DEF and metrics equal
the trial layout of r16) and its top laid out with repair's ``scan_en``
tree (setup +57.9 ps, hold +12.0 ps), because the top's tree was to change
too; and one of 9f624bc during its engine flow, because the engine's scan
wire row was still pending, which the own checks count as a failure once
the check passes. The layouts of this run equal the trial layouts of the
engine (r16) and of the top with the new tree: identical final DEFs.

2. Top change
=============

At the top, repair built ``scan_en`` as a timed net of 140 buffers. It is
now built along the spanning tree of its 3,064 loads (3,056 SE pins of top
flops and clock gates and the eight engines' ``scan_en`` pins), cut into
nets of at most 40 loads and 45 um of tree edges: 89 buffers, whose nets
take 2.80 mm of routed wire in place of 3.13 mm in r6. The top's timing
against the r16 engine views was the same within 2 ps with either tree
(setup +56.0 ps and hold +12.6 ps in the flow's final report, against
+57.9 ps and +12.0 ps).

3. Results
==========

The engine's run ended in ``SIGNOFF PASS rimu_engine: 27 passed`` and the
top's in ``SIGNOFF PASS rimu_bpd: 29 passed``, with frozen, antenna,
rebuilt, faults and record not applicable at the top. The top's levels
check read the engine's run of the same clone as passed. The figures are
given in the following table.

==================================  ====================  ====================
Figure                              r7 (engine r14)       r8 (engine r16)
==================================  ====================  ====================
Engine setup, sign-off              0 ps, latches borrow  0 ps, latches borrow
Engine hold at FF                   +11.5 ps              +11.9 ps
Engine power, TT, workload          77.99 mW              78.19 mW
Engine static drop                  0.34% (2.38 mV)       0.34% (2.38 mV)
Engine port skew                    8.1 ps                8.5 ps
Engine mutants, control             28/30, 19/20          28/30, 19/20
Engine cells, cell area             56,930, 9,089.6 um2   56,950, 9,143.0 um2
Engine routed wire                  367.4 mm              360.0 mm
Top setup                           +68.2 ps              +60.6 ps
Top hold                            +10.9 ps              +12.3 ps
Top power, TT, workload             630.0 mW              631.6 mW
Top static drop                     1.63% (11.43 mV)      1.64% (11.46 mV)
Top port skew                       4.9 ps                8.7 ps
Top mutants, control                28/30, 18/20          28/30, 18/20
Top coverage, lines and branches    99.5%, 99.4%          99.5%, 99.4%
Top cells, cell area                14,225, 2,167.0 um2   14,100, 2,157.7 um2
==================================  ====================  ====================

The mutant survivors are those of r7: engine 4, 9 and 96; top 2, 16, 90
and 101. The drc check ran the deck on 512 of the top's 2,556 windows, as
its note gives.

4. Mutant check and the BIST controller
=======================================

The ``mutants.rimu_mbist`` tool row was tried again with version 1.6d.
The top's mutant check again put no mutant in ``rimu_mbist``::

    PASS  mutants      3 of 3 items passed, 3009 s
            note: no mutant inside rimu_mbist: the simulator reads Yosys's negative-offset part-select of the indexed fail-bit write from offset 0, so the unmutated model drops the fail bits of engines 1 to 7 and the mbist runs fail

The check's own runs of the unmutated model (its ``bench0`` folder) all
passed, the three ``mbist`` runs included: 18 of 18 logs end in
``BENCH PASS``. Before the run, ``--only mutants`` ran on a scratch copy
whose fail-bit write was rewritten as eight constant slices, one an
engine, so that no indexed part-select was left in that write. The note
stood word for word, and the unmutated runs there passed too (46 mutants
caught, the same four survivors). The exclusion therefore does not follow
the RTL, and the RTL was not changed. The row stays in ``signoff/pending``
as a tool row, and the own check ``checks.mbist_mutants`` stands in
(27 of 30 caught, section 6).

5. Second drc draw
==================

``signoff run signoff/rimu_bpd.toml --only drc --seed 2 -j 4`` ran on the
same GDS beside the whole runs, in 134 min, and passed on another 512 of
the 2,556 windows::

    PASS  drc          3 of 3 items passed, 8014 s
            note: the deck ran on 512 of the die's 2556 windows; --seed draws others

The two draws were not compared, so together they cover between 512 and
1,024 windows.

6. Own checks
=============

The own checks gave 28 passed, 0 failed and 2 open; the target ended
``not signed off: checks open: 2 tool rows open: 1`` after 228 min. The
lines that changed since r7 are::

    PASS  checks.scan_wire.rimu_engine     3.53% of routed signal wire (7615 um scan nets and 5131 um of SI branches, of 360592 um), under 4%
    FAIL  checks.scan_wire.rimu_bpd        11.88% of routed signal wire (17655 um scan nets and 2630 um of SI branches, of 170787 um), under 4%
    PASS  checks.flat_timing.func  setup 28.3 ps (func_slow), hold 11.2 ps (func_fast)
    PASS  checks.flat_timing.shift  setup 187.2 ps (shift_slow), hold 11.2 ps (shift_fast)
    FAIL  checks.port_skew  worst -82.7 ps from u_selector.west_valid[0]$_SDFF_PP0_ to u_engine_4/stream_go_q$_DFF_P_ (func_slow), at most 30; mean insertion at the slower corner top 455.0 ps, engines 403

Scan shift and capture passed through the engine's 3 and the top's 24
chains, March C- passed on all 64 macros in 2,727 cycles at gate level with
the fault reported at ``u_engine_5 u_msg_1``, and every planted fault case
failed as expected. The port skew on the own measure is 12 ps worse than in
r7, with the top's mean insertion 14 ps longer; flat timing, which credits
the common path, is met in every mode.

7. Scan wire over the whole block
=================================

With each engine's wire counted eight times, the block's scan wire is
8 x 12.75 mm of the engine and 20.29 mm of the top, 122.25 mm of
3,055.5 mm of routed signal wire: 4.001%, over 4% by 0.03 mm. In run r7
it was 4.52%. The figure is worked out from the check's lines above and is
not printed by a check.

.. figure:: rimu_bpd_r8_route.png

   Routed top of run r8.
