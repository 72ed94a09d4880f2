..
   ==========================================================================
   rimu_bpd_r16_port_skew.rst : engine clk pins without delay buffers
   ==========================================================================

=================================================
Run r16: Engine clk Pins without Delay Buffers
=================================================

1. Cause
========

Run r15 met every sign-off item but failed the own port-register skew
check across the engine boundary (``rimu_bpd_r15_signoff``, section 5)::

    arrival func_slow    top port registers   405.2 ps (251), engine port registers   442.6 ps (1000), difference -37.4 ps
    skew    func_slow    engine_to_top  worst   93.4 ps over  197 paths, from u_engine_1/cand_data[14]$_DFF_P_ to u_selector.bus[48]$_DFF_P_

The top's clock tree ends each engine's ``clk`` pin in a BUFx6f buffer,
added in run r9 when the engines' port registers arrived about 13 ps
before the top's at SS. In r15 they arrive 37.4 ps after, so the buffer
only adds to the late side. The engine pins arrive at 258.1 to 260.2 ps
at SS in r15 (235 ps at engines 2 and 6).

2. Fix
======

Commit dbbcb45 drops the buffer. Run r16 is r15 from the clock tree on,
with the same placement, scan stitching and engine (r22). The pins then
arrive at 248.1 to 249.2 ps (224.8 ps at engines 2 and 6). The figures of
the own flat timing check are given in the following table.

===========================================  ===============  ===============
Figure                                       r15              r16
===========================================  ===============  ===============
Mean arrival difference, top less engine     -37.4 ps         -26.1 ps
port registers, SS
Port skew, engine to top, SS                 93.4 ps (fail)   83.0 ps
Port skew, top to engine, SS                 -24.4 ps         33.9 ps
Port skew, engine to top, FF                 58.9 ps          53.3 ps
Flat func setup, hold                        +18.9, +10.0 ps  +19.2, +10.0 ps
Flat shift setup                             +150.5 ps        +170.2 ps
===========================================  ===============  ===============

The skew now meets the 85 ps allowance by 2 ps. The worst path is the same
(``u_engine_1/cand_data[14]`` to ``u_selector.bus[48]``), and it meets
setup and hold in flat timing.

3. Sign-off and own checks
==========================

In a fresh clone of dbbcb45, with ``build/`` linked to the cache that held
engine r22 (built from unchanged inputs) and its whole sign-off run
(``rimu_engine: 28 passed``, run r15), the top's whole sign-off run was
made with ``--record`` (``signoff run signoff/rimu_bpd.toml -j 8
--record``), and the own checks that read the top's layout ran beside it
in four streams, since ``make signoff`` would also have repeated the
engine's run and checks whose inputs did not change. The engine-only
checks and the RTL checks (``reset_x``, ``mbist_mutants``, the engine's
scan, FIFO capture and targets) are those of run r15, whose inputs are
unchanged, besides the engine's targets, which ran again.

The top's run ended in ``SIGNOFF PASS rimu_bpd: 29 passed``, its levels
check reading engine r22's run as passed. Its figures against r15 are
given in the following table.

==================================  ====================  ====================
Figure                              r15                   r16
==================================  ====================  ====================
Top setup, sign-off                 +26.5 ps              +26.1 ps
Top hold at FF, sign-off            +11.8 ps              +12.0 ps
Top power, TT, workload             625.2 mW              625.1 mW
Top static drop                     1.62% (11.3 mV)       1.62% (11.3 mV)
Top port skew (sign-off)            9.0 ps                10.7 ps
Top mutants, control                28/30, 18/20          28/30, 18/20
Top coverage, lines and branches    99.5%, 99.4%          99.5%, 99.4%
Top cell area                       2,197.0 um2           2,202.5 um2
Top routed wire                     171.1 mm              170.9 mm
Top drc windows                     512 of 2,556          512 of 2,556
==================================  ====================  ====================

The mutant draw and its survivors (2, 17, 90 and 102) are those of r15.
The own checks that read the top's layout all passed. Their lines are::

    PASS  checks.flat_timing.func  setup 19.2 ps (func_slow), hold 10.0 ps (func_fast)
    PASS  checks.port_skew  worst 83.0 ps (func_slow, engine_to_top, u_engine_1/cand_data[14]$_DFF_P_ to u_selector.bus[48]$_DFF_P_), at most 85; func_slow top_to_engine 33.9, func_slow engine_to_top 83.0
    PASS  checks.flat_timing.shift  setup 170.2 ps (shift_slow), hold 10.0 ps (shift_fast)
    PASS  checks.handoff_model.slow  172 ports, worst difference -1.7 ps (scan_out[11] setup), at most 10 ps; 0 faults
    PASS  checks.handoff_model.fast  172 ports, worst difference -1.3 ps (scan_out[11] setup), at most 10 ps; 0 faults
    PASS  checks.scan_shift.rimu_bpd  24 chains of 2551 to 2552 flops, 24 out after exactly their length, pattern 256 bits, seed 1
    PASS  checks.scan_capture.rimu_bpd  116352 of 116352 engine flop captures with scan_en low (2 at-speed pulses), 5902 top captures, 0 faults, 330 spare flops tied
    PASS  checks.scan_serial.rimu_bpd  23 joins held, 61235 flops from scan_in[0] to scan_out[23], SERIAL set through the TAP, ring_clk 2.0 ns behind clk, at least 257 bits and 23 changes across each join
    PASS  checks.mbist_gates.march_c  64 of 64 macros pass March C- in 2727 cycles (limit 6000), bench passed
    PASS  checks.mbist_gates.diagnosis  March C- reports u_engine_5 u_msg_1 alone (STATUS bit 45), 2727 cycles (limit 6000), bench passed
    PASS  checks.slvt.rimu_bpd             9.7% SLVT (1348 of 13948 cells), at most 32%
    PASS  checks.scan_wire.rimu_bpd        3.929% of the whole block's routed signal wire (122282 of 3111897 um, 8 engines counted), under 4%; the top's own wire 10.81% ...

The flat timing, port skew, hand-off and targets fault cases failed
as expected. In that clone the port-skew check also reported ``passes,
but signoff/pending still lists it``, because the row that r15 left there
was removed only after the run. The serial check's and the BIST gate
check's planted cases were not run again on r16; they failed as expected
on r15's netlists, whose join latches and BIST logic are the same. The
drop maps read 1.56% on ``VDD`` and 1.62% on ``VSS``, as in r15. The
chain tables traced from r16's netlists are those of r15.

.. figure:: rimu_bpd_r16_route.png

   Routed top of run r16.

.. figure:: rimu_bpd_r16_ir_VDD.png

   Static drop on ``VDD`` at the top, run r16, with the bumps.

.. figure:: rimu_bpd_r16_ir_VSS.png

   Static drop on ``VSS`` at the top, run r16, with the bumps.
