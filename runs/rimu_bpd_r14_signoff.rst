..
   ==========================================================================
   rimu_bpd_r14_signoff.rst : closure run, make signoff of both levels
   ==========================================================================

==========================================
Run r14: Closure Run, make signoff of e2ded4e
==========================================

1. Run
======

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of commit e2ded4e with
an empty build folder. It built engine run r21 and top run r14 with every
closure change: the frozen engine outline, the buffer at each engine
``clk`` pin, the engine port budgets of 415 ps, the top chains laid out from
the engine returns, spare cells at both levels, and the RTL with both fixes
from failing tests (commits 3b0690c and 817fef9). It is the first
``make signoff`` since run r8.

The times of the steps are given in the following table.

=====================================================  ==========  ==========
Step                                                   Start       Took
=====================================================  ==========  ==========
Engine synthesis, flow to GDS, views (four threads)    21:13       10 min
Top synthesis and flow to GDS (six threads)            21:23       7 min
Hand-off views and reports of every mode               21:30       2 min
Engine whole sign-off run                              21:32       44 min
Top whole sign-off run                                 22:16       102 min
Own checks (``make checks``)                           23:58       see 5
=====================================================  ==========  ==========

An earlier clone of b0b5496 stopped at its first hand-off report: a comma
in a message inside a make conditional cut the shell line in two. Commit
e2ded4e fixed it, and this clone started from it. The first clone's
layouts, built from the same inputs, have final DEFs identical to this
run's (same checksums); its own checks ran on them beside this run, and
all passed (section 5).

2. Results
==========

The engine's run ended in ``SIGNOFF PASS rimu_engine: 28 passed`` and the
top's in ``SIGNOFF PASS rimu_bpd: 29 passed``, with the goals of the
locked limits met (die area 23,975.5 um2 of at most 24,000 for the engine,
247,160.7 um2 of at most 247,500 for the top). The top's levels check read
the engine's run of the same clone as passed. Both runs wrote their
figures to ``runs/signoff.csv`` with ``--record``. The figures are given in
the following table against run r8.

==================================  ====================  ====================
Figure                              r8 (engine r16)       r14 (engine r21)
==================================  ====================  ====================
Engine setup, sign-off              0 ps, latches borrow  0 ps, latches borrow
Engine hold at FF                   +11.9 ps              +11.9 ps
Engine power, TT, workload          78.19 mW              77.77 mW
Engine static drop                  0.34% (2.38 mV)       0.34% (2.39 mV)
Engine port skew (sign-off)         8.5 ps                10.9 ps
Engine mutants, control             28/30, 19/20          28/30, 19/20
Engine coverage, lines, branches    100%, 100%            100%, 100%
Engine cells, cell area             56,950, 9,143.0 um2   57,014, 9,120.1 um2
Engine routed wire                  360.0 mm              359.5 mm
Engine drc windows                  --                    52 of 256
Top setup                           +60.6 ps              +50.9 ps
Top hold                            +12.3 ps              +10.9 ps
Top power, TT, workload             631.6 mW              628.4 mW
Top static drop                     1.64% (11.46 mV)      1.63% (11.39 mV)
Top port skew (sign-off)            8.7 ps                7.6 ps
Top mutants, control                28/30, 18/20          27/30, 18/20
Top coverage, lines and branches    99.5%, 99.4%          99.5%, 99.4%
Top cells, cell area                14,100, 2,157.7 um2   14,384, 2,193.6 um2
Top routed wire                     170.6 mm              168.0 mm
Top drc windows                     512 of 2,556          512 of 2,556
==================================  ====================  ====================

The cell counts hold the spare cells (360 an engine, 357 at the top). The
engine's mutant survivors are those of r8 (4, 9 and 96). The top's are 2,
16, 90 and 101, as before, and 29, a new draw on the RTL of 817fef9::

    note: survivor 29 (all): rtl/engine/rimu_engine_sequencer.sv:310: u_engine_5.u_sequencer.head_column[4] stuck at 0 in 'head_column == 5'(c)', in the logic of u_engine_5.u_sequencer.g_column[18].hit (Yosys's $eq, pin A, bit 4 of 5)

The testbench notes list it as a miss. The drc check ran the deck on the
windows that its note gives, and the other windows were not checked.

3. Mutant check and the BIST controller
=======================================

The ``mutants.rimu_mbist`` tool row was tried again with version 1.6d. The
top's mutant check again put no mutant in ``rimu_mbist``::

    PASS  mutants      3 of 3 items passed, 3682 s
            note: no mutant inside rimu_mbist: the simulator reads Yosys's negative-offset part-select of the indexed fail-bit write from offset 0, so the unmutated model drops the fail bits of engines 1 to 7 and the mbist runs fail

The row stays in ``signoff/pending``, and the own check
``checks.mbist_mutants`` stands in (28 of 30 caught, section 5).

4. Hand-off reports
===================

The worst slacks of the hand-off reports, timed on the flow's own
extraction one corner a session, are given in the following table.

===========  =======  ===========  ==========  ===========  ==========
Level        Mode     Setup SS     Hold SS     Setup FF     Hold FF
===========  =======  ===========  ==========  ===========  ==========
rimu_bpd     func     +45.4 ps     +29.1 ps    +237.8 ps    +11.1 ps
rimu_bpd     shift    +210.9 ps    +29.1 ps    +310.2 ps    +11.1 ps
rimu_engine  func     +31.1 ps     +27.4 ps    +261.9 ps    +12.0 ps
rimu_engine  shift    +1,322.8 ps  +27.4 ps    +2,233.4 ps  +12.0 ps
===========  =======  ===========  ==========  ===========  ==========

Capture and mbist read as func at both levels.

5. Own checks
=============

The own checks (``make checks``) ran from 23:58 to 01:47, beside the
release runs, and gave ``checks: 50 passed, 0 failed`` with ``open: 0``.
The target then ended ``not signed off: tool rows open: 1``, for the tool
row of section 3 alone. The lines that carry the closure's figures are::

    PASS  checks.fifo_capture.reach  9180 of 9180 latches and 20 of 20 clock gates written from scan flops and read into scan flops, 55240 of 55240 pin faults reachable
    PASS  checks.fifo_capture.fault_free  slot 13 bit 304: 26 of 26 observers hold the word written in capture, 0 unknown bits in the unload
    PASS  checks.fifo_capture.stuck_bit  u_fifo.storage[13][304] stuck at 1 is seen: 1 unload bits differ; g_lane[21].u_lane.stored_value_q[4] reads 1 at scan_out[2] after 788 unload shifts
    PASS  checks.flat_timing.func  setup 31.1 ps (func_slow), hold 11.1 ps (func_fast)
    PASS  checks.port_skew  worst 53.4 ps (func_slow, top_to_engine, u_selector.west_valid[0]$_SDFF_PP0_ to u_engine_0/stream_go_q$_DFF_P_), at most 85; func_slow top_to_engine 53.4, func_slow engine_to_top 48.1, func_fast top_to_engine 27.4, func_fast engine_to_top 33.4
    PASS  checks.mbist_gates.march_c  64 of 64 macros pass March C- in 2727 cycles (limit 6000), bench passed
    PASS  checks.mbist_gates.diagnosis  March C- reports u_engine_5 u_msg_1 alone (STATUS bit 45), 2727 cycles (limit 6000), bench passed
    PASS  checks.mbist_mutants  28 of 30 mutants of rimu_mbist.sv caught by 5 runs, at least 26 needed
    PASS  checks.scan_shift.rimu_engine  3 chains of 2424 to 2424 flops, 3 out after exactly their length, pattern 256 bits, seed 1
    PASS  checks.scan_capture.rimu_engine  14544 of 14544 engine flop captures with scan_en low (2 at-speed pulses), 0 top captures, 0 faults, 36 spare flops tied
    PASS  checks.scan_shift.rimu_bpd  24 chains of 2551 to 2553 flops, 24 out after exactly their length, pattern 256 bits, seed 1
    PASS  checks.scan_capture.rimu_bpd  116352 of 116352 engine flop captures with scan_en low (2 at-speed pulses), 5896 top captures, 0 faults, 330 spare flops tied
    PASS  checks.scan_wire.rimu_engine     3.47% of routed signal wire (7345 um scan nets and 5137 um of SI branches, of 360071 um), under 4%
    PASS  checks.scan_wire.rimu_bpd        3.870% of the whole block's routed signal wire (117977 of 3048685 um, 8 engines counted), under 4%; the top's own wire 10.78% (15743 um scan nets and 2378 um of SI branches, of 168117 um)

The first clone's own checks, on layouts with the same final DEFs, gave
the same lines. Every planted fault case failed as expected.

6. Drop maps
============

``make ir-map-engine`` and ``make ir-map-top IR_STAGE=6_final
IR_ENGINE_MW=77.77`` drew the static drop of each rail on the final
layouts of this clone, in the open tool at the typical corner, the top
with each engine at the power of the engine's sign-off run. The engine
reads 0.34% on ``VDD`` and 0.29% on ``VSS``, against the sign-off's 0.34%.
The top reads 1.57% on ``VDD`` (10.97 mV, at ``u_engine_4``) and 1.63% on
``VSS`` (11.40 mV, at ``u_engine_7``), against the sign-off's 1.63%
(11.39 mV). The maps' worst tiles are on M6 (10.96 mV on ``VDD``,
11.40 mV on ``VSS``), in upright bands over the engines between the bump
columns.

.. figure:: rimu_bpd_r14_route.png

   Routed top of run r14.

.. figure:: rimu_engine_r21_route.png

   Routed engine of run r21.

.. figure:: rimu_engine_r21_ir_VDD.png

   Static drop on ``VDD`` inside the engine, run r21.

.. figure:: rimu_engine_r21_ir_VSS.png

   Static drop on ``VSS`` inside the engine, run r21.

.. figure:: rimu_bpd_r14_ir_VDD.png

   Static drop on ``VDD`` at the top, run r14, with the bumps.

.. figure:: rimu_bpd_r14_ir_VSS.png

   Static drop on ``VSS`` at the top, run r14, with the bumps.
