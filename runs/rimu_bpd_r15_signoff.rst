..
   ==========================================================================
   rimu_bpd_r15_signoff.rst : repairs of release 1.0, make signoff
   ==========================================================================

==============================================================
Run r15: Repairs of Release 1.0, make signoff of 96de72e
==============================================================

1. Run
======

Top run r15 and engine run r22 lay out the repairs of release 1.0 once, as
new runs of both levels. The RTL is that of commit 408deed and the top's
scan stitching that of commit 1214074. The changes are given in the
following table.

======  =======================================  ==================================================
Level   Change                                   Cause
======  =======================================  ==================================================
top     A START still requested when a core      ``rst_n`` cleared the controller's ``answered``
        reset ends is refused once, not run      flag while the TAP's request, which that reset
        (25f1eb5)                                does not clear, stayed high, so the first cycle
                                                 after the reset took it again and began a March
                                                 run by itself
top     The run's FAIL and cycle count kept      they were cleared on the first clk edge of
        through a core reset, cleared by the     ``rst_n`` while the TAP still showed the last
        next START (25f1eb5)                     run's DONE through its synchronizer, so a capture
                                                 there read a failing run as a pass
top     No ENABLE_REFUSED for a CONTROL write    a BIST run holds CONFIGURED clear, so any write
        during a BIST run (9e6c6e5)              with ENABLE met the refusal condition
top     Fail bits written as constant slices     the sign-off mutant check's model of the indexed
        (408deed)                                write put every engine's byte at offset 0
                                                 (``rimu_bpd_mutants_mbist``)
top     A lockup latch at each of the 23         the stitching made a latch only between two flops
        serial-mode joins (1214074)              of one segment whose clocks differ
engine  ITIME reads 0xFFFFF after an overrun     ITIME chose all ones only for an unfinished decode
        whose entries were all issued (66941b5)
======  =======================================  ==================================================

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of commit 96de72e on
15 cores, with ``build/`` linked to a cache folder that held both levels
already built from the same stage inputs (the engine from 1a32cf5, the top
from the same RTL and stitching), so the content keys rebuilt no stage. The
own checks ran beside the top's run, as the target now does. The times of
the steps are given in the following table.

=====================================================  ==========  ==========
Step                                                   Start       Took
=====================================================  ==========  ==========
Engine synthesis, flow to GDS, views (earlier build)   15:50       13 min
Top synthesis and flow to GDS (earlier build)          17:01       8 min
Hand-off views and reports of every mode               17:30       2 min
Engine whole sign-off run                              17:32       22 min
Top whole sign-off run                                 17:54       57 min
Own checks (``make checks``), beside the top's run     17:54       see 5
=====================================================  ==========  ==========

2. Results
==========

The engine's run ended in ``SIGNOFF PASS rimu_engine: 28 passed`` and the
top's in ``SIGNOFF PASS rimu_bpd: 29 passed``, with the goals of the locked
limits met (die area 23,975.5 um2 for the engine, frozen since r16, and
247,160.7 um2 of at most 247,500 for the top). The top's levels check read
the engine's run of the same clone as passed. Both runs wrote their figures
to ``runs/signoff.csv`` with ``--record``. The figures are given in the
following table against the closure run of release 1.0.

==================================  ====================  ====================
Figure                              r14 (engine r21)      r15 (engine r22)
==================================  ====================  ====================
Engine setup, sign-off              0 ps, latches borrow  0 ps, latches borrow
Engine setup at flops, hand-off     +31.1 ps              +19.9 ps
Engine hold at FF                   +11.9 ps              +7.5 ps
Engine power, TT, workload          77.77 mW              77.35 mW
Engine static drop                  0.34% (2.39 mV)       0.34% (2.39 mV)
Engine port skew (sign-off)         10.9 ps               10.4 ps
Engine mutants, control             28/30, 19/20          28/30, 19/20
Engine coverage, lines, branches    100%, 100%            100%, 100%
Engine cell area                    9,120.1 um2           9,048.6 um2
Engine routed wire                  359.5 mm              367.0 mm
Engine drc windows                  52 of 256             52 of 256
Top setup                           +50.9 ps              +26.5 ps
Top hold                            +10.9 ps              +11.8 ps
Top power, TT, workload             628.4 mW              625.2 mW
Top static drop                     1.63% (11.39 mV)      1.62% (11.3 mV)
Top port skew (sign-off)            7.6 ps                9.0 ps
Top mutants, control                27/30, 18/20          28/30, 18/20
Top coverage, lines and branches    99.5%, 99.4%          99.5%, 99.4%
Top cell area                       2,193.6 um2           2,197.0 um2
Top routed wire                     168.0 mm              171.1 mm
Top drc windows                     512 of 2,556          512 of 2,556
==================================  ====================  ====================

The engine's worst hold is the input path ``cfg_wdata[0]`` to
``cfg_wdata_q[0]`` at FF (+7.5 ps after the 8 ps uncertainty), and the
top's worst setup is ``u_ring_node.req_addr[12]`` to
``u_config_master.addr[12]`` (+26.5 ps). The top's mutant check drew three
mutants inside ``rimu_mbist`` and the bench caught each; its survivors are
2, 17, 90 and 102, and the engine's 4, 9 and 96::

    note: survivor 2 (all): rtl/engine/rimu_mem_2p.sv:146: '!bist_mode' stuck at 1, in the logic of u_engine_1.u_msg_0.g_zero.zero_q
    note: survivor 17 (all): rtl/top/rimu_ring_node.sv:206: u_ring_node.at_first stuck at 0 as the condition of 'out_byte[3:0] = ring_in_data[3:0] - 4'd1;', in the logic of u_ring_node.out_byte
    note: survivor 90 (control): rtl/engine/rimu_engine_writeback.sv:150: u_engine_7.u_writeback.damp_valid stuck at 1 as the condition of 'if (damp_valid) begin', in the logic of u_engine_7.u_writeback.finish_shift
    note: survivor 102 (control): rtl/engine/rimu_mem_2p.sv:146: u_engine_4.u_msg_0.bist_mode stuck at 0 in '!bist_mode', in the logic of u_engine_4.u_msg_1.g_zero.zero_q

Mutant 17 is the ring-node change that ``make equiv-mutants`` proves equal
(case ``ring_node_byte0``, run again on this RTL: ``original EQUIVALENT``,
and the control case ``NOT-EQUIVALENT``). The testbench notes list the
others as misses. The drc check ran the deck on the windows that its note
gives, and the other windows were not checked.

3. Serial scan joins
====================

In serial mode each of the 23 joins now passes a lockup latch (DLLx1, open
while ``clk`` is low) on the serial input of the chain's mux, clocked by
the engine that drives it. At the output of the mux the latch would have
ended the TAP select's path delay from ``tck`` and sat in the ``scan_in``
path, so it stands on the serial input alone. The floorplan check's new
item reads, on release 1.0's layout and on this one::

    FAIL  floorplan.rimu_bpd.serial_joins  23 faults at 23 of 23 joins (chains 1,...,23) ...
    PASS  floorplan.rimu_bpd.serial_joins  23 joins, each through a low-transparent lockup latch on the engine's clock, at most 13.1 um (placed) / 22.1 um (final) from its mux

The serial shift simulation (``make check-scan-serial``, not yet part of
the ``make checks`` of this clone) ran on this run's final netlists from a
clone of e9cb907 whose only changes are the check's own files. It loads
the chains in parallel, sets SERIAL through the TAP, and shifts 2,809
cycles more with ``ring_clk`` 2 ns behind ``clk``, so that each join is
judged at the outputs on at least 256 bits. On release 1.0's netlists it
failed at the four joins into ``ring_clk`` segments there, and on this
run's it passed::

    FAIL  checks.scan_serial.rimu_bpd  4 of 24 chains failed (9 10 21 22) ...
    PASS  checks.scan_serial.rimu_bpd  23 joins held, 61235 flops from scan_in[0] to scan_out[23], SERIAL set through the TAP, ring_clk 2.0 ns behind clk, at least 257 bits and 23 changes across each join, seed 1

Its planted case (join 9 bypassed, join 22 on ``ring_clk``) failed as
expected. The simulator has no delays, so it shows the joins into
``ring_clk`` segments alone; the clk to clk joins are judged by static
timing in shift, where the worst hold at a join is 60.7 ps at FF, at the
latch input, on the stitching's own trial layout. A shift through the whole
serial length (61,235 cycles) was not simulated.

4. Drop maps
============

``make ir-map-engine`` and ``make ir-map-top IR_STAGE=6_final
IR_ENGINE_MW=77.35`` drew the static drop of each rail on the final layouts
in the open tool at the typical corner, the top with each engine at the
power of the engine's sign-off run. The engine reads 0.34% on ``VDD`` and
0.29% on ``VSS``, and the top 1.56% on ``VDD`` and 1.62% on ``VSS``,
against the sign-off's 0.34% and 1.62%.

5. Own checks
=============

The own checks (``make checks``) ran from 17:54 to 19:15, beside the top's
run, and gave ``checks: 49 passed, 1 failed`` with ``open: 0``. The target
then ended ``not signed off: checks``. The failed check is the
port-register skew across the engine boundary::

    arrival func_slow    top port registers   405.2 ps (251), engine port registers   442.6 ps (1000), difference -37.4 ps
    skew    func_slow    top_to_engine  worst  -24.4 ps over  856 paths, from u_replay_spine.g_balance[0].delay[115]$_DFF_P_ to u_engine_4/rep_data_q[8]$_DFFE_PP_
    skew    func_slow    engine_to_top  worst   93.4 ps over  197 paths, from u_engine_1/cand_data[14]$_DFF_P_ to u_selector.bus[48]$_DFF_P_
    FAIL  checks.port_skew  worst 93.4 ps (func_slow, engine_to_top, u_engine_1/cand_data[14]$_DFF_P_ to u_selector.bus[48]$_DFF_P_), at most 85; func_slow top_to_engine -24.4, func_slow engine_to_top 93.4, func_fast top_to_engine -14.2, func_fast engine_to_top 58.9

In r14 the same check read 53.4 ps, with the engines' port registers early
rather than late. The engines' ``clk`` pins now arrive 5 to 8 ps later at
SS than in a rebuild of release 1.0's top (250.3 to 255.1 ps there, 258.1
to 260.2 ps here, 235 ps at engines 2 and 6), and the earliest top sinks
are now the serial-join latches beside the engine pins (363.5 ps). The
delay buffer at each engine pin, sized in run r9 to move the engines'
port registers about 13 ps later, now adds to an engine side that is
already late. The paths themselves meet setup and hold in flat timing.
The check stands in ``signoff/pending`` as ``checks.port_skew``. The other
lines that carry this run's figures are::

    PASS  checks.flat_timing.func  setup 18.9 ps (func_slow), hold 10.0 ps (func_fast)
    PASS  checks.flat_timing.shift  setup 150.5 ps (shift_slow), hold 10.0 ps (shift_fast)
    PASS  checks.handoff_model.slow  172 ports, worst difference -1.7 ps (scan_out[19] setup), at most 10 ps; 0 faults
    PASS  checks.mbist_gates.march_c  64 of 64 macros pass March C- in 2727 cycles (limit 6000), bench passed
    PASS  checks.mbist_gates.diagnosis  March C- reports u_engine_5 u_msg_1 alone (STATUS bit 45), 2727 cycles (limit 6000), bench passed
    PASS  checks.mbist_mutants  28 of 30 mutants of rimu_mbist.sv caught by 5 runs, at least 26 needed
    PASS  checks.scan_shift.rimu_bpd  24 chains of 2551 to 2552 flops, 24 out after exactly their length, pattern 256 bits, seed 1
    PASS  checks.scan_capture.rimu_bpd  116352 of 116352 engine flop captures with scan_en low (2 at-speed pulses), 5902 top captures, 0 faults, 330 spare flops tied
    PASS  checks.fifo_capture.stuck_bit  u_fifo.storage[13][304] stuck at 1 is seen: 1 unload bits differ; g_lane[21].u_lane.stored_value_q[4] reads 1 at scan_out[2] after 2260 unload shifts
    PASS  checks.scan_wire.rimu_engine     3.53% of routed signal wire (7467 um scan nets and 5507 um of SI branches, of 367610 um), under 4%
    PASS  checks.scan_wire.rimu_bpd        3.930% of the whole block's routed signal wire (122296 of 3112134 um, 8 engines counted), under 4%; the top's own wire 10.80% (16003 um scan nets and 2501 um of SI branches, of ...)

Every planted fault case failed as expected.

.. figure:: rimu_bpd_r15_route.png

   Routed top of run r15.

.. figure:: rimu_engine_r22_route.png

   Routed engine of run r22.

.. figure:: rimu_engine_r22_ir_VDD.png

   Static drop on ``VDD`` inside the engine, run r22.

.. figure:: rimu_engine_r22_ir_VSS.png

   Static drop on ``VSS`` inside the engine, run r22.

.. figure:: rimu_bpd_r15_ir_VDD.png

   Static drop on ``VDD`` at the top, run r15, with the bumps.

.. figure:: rimu_bpd_r15_ir_VSS.png

   Static drop on ``VSS`` at the top, run r15, with the bumps.
