..
   ==========================================================================
   rimu_bpd_release_1_0.rst : release 1.0, hand-off views and release runs
   ==========================================================================

===============================================
Release 1.0: Hand-off Views and Release Runs
===============================================

1. Runs
=======

Release 1.0 is the layout of the closure run (top run r14, engine run r21,
``rimu_bpd_r14_signoff.rst``), built by ``make signoff`` in a fresh clone
of commit e2ded4e. In the same clone, after that run, the following ran:

- ``make handoff``, which rebuilt nothing (every stage's content key was
  unchanged), wrote the manifest and ran the view checks;
- ``signoff run signoff/rimu_bpd.toml --release -j 12 --out
  build/release/rimu_bpd``, from 23:58 to 01:22;
- ``signoff run signoff/rimu_engine.toml --release -j 12 --out
  build/release/rimu_engine``, from 01:22 to 01:51.

The clone had been brought to commit 8ec2718 before ``make handoff``, for
the top's drop map; 8ec2718 changes only the drop map's stage, which no
view, report or sign-off run reads. The manifest therefore names 8ec2718,
with ``runs/signoff.csv`` changed by the closure run's ``--record``.

2. Verdicts
===========

The release runs ended as follows::

    SIGNOFF PASS rimu_bpd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rimu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release bars the record check compares the figures with
``runs/signoff.csv``, which held the closure run's rows; it passed on 21
figures at the top and 17 at the engine. The drc check again ran the deck on a sample of
windows (512 of the top's 2,556). The top's mutant check again put no
mutant in ``rimu_mbist``, with the note of the closure run, so the tool row
of ``signoff/pending`` stays open: the sign-off command does not read that
row, and the project counts it as open (section 6).

3. Views
========

``make handoff`` wrote 26 views under ``build/handoff/`` for the two
levels: GDS (the top with the engines merged in), LEF abstract, final
netlist with the chains stitched, Liberty and SPEF at SS, TT and FF, and
one SDC for each of func, shift, capture and mbist. Its manifest begins::

    # Rimu-BPD hand-off views
    commit     8ec27180df65009950d53c623a0e189d2033ac73
    tree       dirty, 1 paths differ from the commit (git status --porcelain)
    built      2026-12-25 01:23 UTC
    layout     rimu_engine final layout key f25f787fa18de777
    layout     rimu_bpd final layout key 29db35ac51b11f08

The view checks of ``make handoff`` gave::

    PASS  checks.handoff_pins.rimu_engine  176 LEF pins with 286 shapes against 176 DEF pins, 0 faults
    PASS  checks.handoff_pins.rimu_bpd  181 LEF pins with 319 shapes against 181 DEF pins, 0 faults
    PASS  checks.handoff_model.slow  172 ports, worst difference -2.0 ps (scan_out[15] setup), at most 10 ps; 0 faults
    PASS  checks.handoff_model.fast  172 ports, worst difference -0.9 ps (scan_out[11] setup), at most 10 ps; 0 faults
    checks: 15 passed, 0 failed

with the SDC read-back of all eight mode SDCs passing and each planted
fault failing as expected.

4. Timing reports
=================

The reports of every mode at SS and FF stand in
``build/handoff/reports/``. Capture and mbist read as func at both levels.
Excerpts of ``summary.txt``::

    rimu_bpd func slow
    worst setup 45.4 ps at u_config_master.addr[2]$_DFFE_PP_/D
    worst hold  29.1 ps at u_selector.west_engine[1]$_DFF_P_/SI

    group        clock           max_ps  setup_ps    min_ps   hold_ps
    syndrome     clk              410.0      70.9       0.0     103.6
    ready        clk              410.0     179.7       0.0     207.8
    corrections  clk              365.0     125.6       0.0     137.9
    ring_in      ring_clk        4500.0    4675.0       0.0      98.6
    ring_out     ring_clk        4500.0    5048.5       0.0     244.3
    tap_in       tck            18000.0   21513.7       0.0     152.8
    tap_out      tck            18000.0    1639.3       0.0   20251.1
    scan_in      clk               45.4     297.1       0.0      53.9
    scan_out     clk               45.4     290.3       0.0     216.2
    resets       asynchronous       0.0     798.2        --      none

    clock       early_ps   late_ps
    clk            402.1     485.2
    ring_clk       123.6     149.5
    tck            157.1     186.9

    rimu_bpd func fast
    worst setup 237.8 ps at u_fanout.ready$_SDFF_PP0_/D
    worst hold  11.1 ps at u_selector.west_engine[0]$_DFF_P_/SI

    rimu_bpd shift slow
    worst setup 210.9 ps at syn_ready
    worst hold  29.1 ps at u_selector.west_engine[1]$_DFF_P_/SI

    rimu_bpd shift fast
    worst setup 310.2 ps at syn_ready
    worst hold  11.1 ps at u_selector.west_engine[0]$_DFF_P_/SI

    rimu_engine func slow
    worst setup 31.1 ps at g_lane[11].u_lane.damped_q[5]$_DFF_P_/D
    worst hold  27.4 ps at g_lane[26].u_lane.damped_q[4]$_DFF_P_/SI

    group        clock           max_ps  setup_ps    min_ps   hold_ps
    inputs       clk              415.0      68.4       0.0      65.7
    outputs      clk              415.0     206.0       0.0     108.9
    scan_enable  none                --      none        --      none
    scan_in      clk              454.5       0.0       0.0      70.5
    scan_out     clk              500.0     137.6       0.0     125.5

    clock       early_ps   late_ps
    clk            188.3     249.4

    rimu_engine func fast
    worst setup 261.9 ps at rep_data_q[15]$_DFFE_PP_/D
    worst hold  12.0 ps at g_lane[30].u_lane.check_value[6]$_DFF_P_/SI

    rimu_engine shift slow
    worst setup 1322.8 ps at u_msg_1.read_data[32]$_DFFE_PP_/SE

    rimu_engine shift fast
    worst setup 2233.4 ps at u_msg_1.read_data[32]$_DFFE_PP_/SE

The engine's ``scan_in`` group reads 0.0 ps of setup because each pin ends
at a lockup latch that borrows; the borrowing section of the port report
gives the time left.

5. Test results
===============

From the own checks of the closure run in the same clone, on the final
netlists of release 1.0::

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

Scan shift and capture ran through all 24 chains of the block (and the 3
of the engine alone) at gate level in the simulator without timing; the
March C- run at gate level passed on every macro of every engine, and the
run with a fault planted in ``u_msg_1`` of ``u_engine_5`` reported that
macro alone (STATUS bit 45). The FIFO latch array's capture test saw the
stuck latch bit at ``scan_out[2]`` (specification 10.3).

6. What stays open
==================

- The sign-off mutant check puts no mutant in ``rimu_mbist`` (tool row in
  ``signoff/pending``); the own check of the controller's 30 listed
  mutants stands in. ``make signoff`` counts the row and ends "not signed
  off".
- Listed mutant misses: engine 4, 9 and 96; top 2, 29, 90 and 101; BIST
  controller 16 and 29 (testbench notes).
- The drc check's sampled windows; the engine's spare share of 0.41%.

7. Pictures
===========

.. figure:: rimu_bpd_r14_route.png

   Routed top of release 1.0 (run r14).

.. figure:: rimu_engine_r21_route.png

   Routed engine of release 1.0 (run r21).

.. figure:: rimu_engine_r21_ir_VDD.png

   Static drop on ``VDD`` inside the engine: 0.34%.

.. figure:: rimu_engine_r21_ir_VSS.png

   Static drop on ``VSS`` inside the engine: 0.29%.

.. figure:: rimu_bpd_r14_ir_VDD.png

   Static drop on ``VDD`` at the top, engines at 77.77 mW: 1.57%.

.. figure:: rimu_bpd_r14_ir_VSS.png

   Static drop on ``VSS`` at the top, engines at 77.77 mW: 1.63%.
