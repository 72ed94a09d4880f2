..
   ==========================================================================
   gate_mbist.rst : memory BIST on the routed netlists
   ==========================================================================

==================================
Memory BIST on the Routed Netlists
==================================

1. Run
======

``make check-mbist-gates`` ran the testbench's two mbist runs on the routed
netlists, with the kit's cell models (no specify paths, flop outputs 10 ps
behind their clocks), the project's macro models and a monitor on the TAP
pins that prints every STATUS read. The design started from unknown in four
states, and the bench holds ``scan_en``, ``test_mode`` and ``scan_in`` low.
The check is that of commit 6505bd7 and the bench that of d0c90c7. It was
run with ``CHECK_DIR`` set to a build folder of its own, so that the logs of
the other checks were left alone. The netlists are given in the following
table.

======  ================================  ====================  ================
Level   Netlist                           Run (RTL)             SHA-256, first 16
======  ================================  ====================  ================
engine  ``build/rimu_engine/6_final.v``   r11 (1bfd9d1)         3434882ce4fbbf4c
top     ``build/rimu_bpd/6_final.v``      top r2c (0040016)     2fec0ae7f89d7d47
======  ================================  ====================  ================

The top netlist has the engines as black boxes, and the engine netlist fills
all eight. This first run was a trial on r2c, before the top's new power
grid. Section 4 gives the run on the final netlists.

The two simulations ran side by side, one thread each, on the shared
machine at a load average of about 6 to 11. The pass run is
``+test=mbist``, and the fault run adds ``+fault_engine=u_engine_5
+fault_macro=u_msg_1``. Their results are given in the following table.

======  ========  ======================================  ======  =========
Run     Verdict   March C- STATUS                         Cycles  Wall time
======  ========  ======================================  ======  =========
pass    PASS      64 of 64 macros pass                    2,727   40 min
fault   PASS      fail bit 45 alone (u_engine_5 u_msg_1)  2,727   17 min
======  ========  ======================================  ======  =========

The limit is 6,000 cycles. Both runs also ended in ``BENCH PASS``, so the
bench's own checks held on the netlists as well: each engine's
``ESTATUS.BIST_FAIL`` read over the ring, the cycle count against the bench's
own view from START to DONE, an IDCODE scan during each run, and the other
programs (one that fails every macro, 679 cycles, and one of eight elements
that passes, 2,983 cycles, in the pass run; one of ones that passes despite
the stuck-at-1, 679 cycles, in the fault run). Every figure, and the time
of every BIST start, equals that of the same runs on the RTL in the same
simulator.

2. Results
==========

The check printed::

    PASS  checks.mbist_gates.march_c  64 of 64 macros pass March C- in 2727 cycles (limit 6000), bench passed
    PASS  checks.mbist_gates.diagnosis  March C- reports u_engine_5 u_msg_1 alone (STATUS bit 45), 2727 cycles (limit 6000), bench passed

The STATUS read after March C- in the pass run, where run 2 is March C-
after a program that fails every macro::

    MBIST run 2 status: March C-, done 1 busy 0 refused 0, 2727 cycles
    MBIST run 2 u_engine_0: fail bits 00, u_post_0 pass u_post_1 pass u_post_2 pass u_post_3 pass u_msg_0 pass u_msg_1 pass u_msg_2 pass u_sched pass
    MBIST run 2 u_engine_1: fail bits 00, u_post_0 pass u_post_1 pass u_post_2 pass u_post_3 pass u_msg_0 pass u_msg_1 pass u_msg_2 pass u_sched pass
    MBIST run 2 u_engine_2: fail bits 00, u_post_0 pass u_post_1 pass u_post_2 pass u_post_3 pass u_msg_0 pass u_msg_1 pass u_msg_2 pass u_sched pass
    MBIST run 2 u_engine_3: fail bits 00, u_post_0 pass u_post_1 pass u_post_2 pass u_post_3 pass u_msg_0 pass u_msg_1 pass u_msg_2 pass u_sched pass
    MBIST run 2 u_engine_4: fail bits 00, u_post_0 pass u_post_1 pass u_post_2 pass u_post_3 pass u_msg_0 pass u_msg_1 pass u_msg_2 pass u_sched pass
    MBIST run 2 u_engine_5: fail bits 00, u_post_0 pass u_post_1 pass u_post_2 pass u_post_3 pass u_msg_0 pass u_msg_1 pass u_msg_2 pass u_sched pass
    MBIST run 2 u_engine_6: fail bits 00, u_post_0 pass u_post_1 pass u_post_2 pass u_post_3 pass u_msg_0 pass u_msg_1 pass u_msg_2 pass u_sched pass
    MBIST run 2 u_engine_7: fail bits 00, u_post_0 pass u_post_1 pass u_post_2 pass u_post_3 pass u_msg_0 pass u_msg_1 pass u_msg_2 pass u_sched pass

The same read in the fault run, where bit 0 of every word read from
``u_msg_1`` of ``u_engine_5`` is stuck at 1::

    MBIST run 1 status: March C-, done 1 busy 0 refused 0, 2727 cycles
    MBIST run 1 u_engine_4: fail bits 00, u_post_0 pass u_post_1 pass u_post_2 pass u_post_3 pass u_msg_0 pass u_msg_1 pass u_msg_2 pass u_sched pass
    MBIST run 1 u_engine_5: fail bits 20, u_post_0 pass u_post_1 pass u_post_2 pass u_post_3 pass u_msg_0 pass u_msg_1 FAIL u_msg_2 pass u_sched pass
    MBIST run 1 u_engine_6: fail bits 00, u_post_0 pass u_post_1 pass u_post_2 pass u_post_3 pass u_msg_0 pass u_msg_1 pass u_msg_2 pass u_sched pass

Engines 0 to 3 and 7 read ``fail bits 00`` in that run too.

3. Failing input
================

``make check-mbist-gates-fault`` judges the two logs the wrong way round:
the fault run as a pass run with a limit of 2,000 cycles, and the pass run
as the fault run. Both verdicts failed, as the case expects::

    caught: FAIL  checks.mbist_gates.march_c  run 1 took 2727 cycles, over 2000; u_engine_5 u_msg_1 fails
    caught: FAIL  checks.mbist_gates.diagnosis  u_engine_5 u_msg_1 is not reported failing

4. Final netlists
=================

The check ran again, unchanged, at commit 76910c1 on the netlists that the
whole sign-off runs judge: the engine of run r12 and the top of run r4 (the
layout of r3d, rebuilt against the engine's final views and GDS). The
netlists are given in the following table.

======  ================================  ====================  ================
Level   Netlist                           Run                   SHA-256, first 16
======  ================================  ====================  ================
engine  ``build/rimu_engine/6_final.v``   r12                   160c3d97d8a9b852
top     ``build/rimu_bpd/6_final.v``      top r4                c0cbb74426acd464
======  ================================  ====================  ================

Both runs passed with the same figures as on r11 and r2c, in 42 min for the
pass run and 17 min for the fault run, beside a whole sign-off run of the
top::

    PASS  checks.mbist_gates.march_c  64 of 64 macros pass March C- in 2727 cycles (limit 6000), bench passed
    PASS  checks.mbist_gates.diagnosis  March C- reports u_engine_5 u_msg_1 alone (STATUS bit 45), 2727 cycles (limit 6000), bench passed

The top testbench changed after this run (commit 170aad9). The reset sweep
is not used by the mbist runs, but the correction monitor now starts at the
first clk edge in reset, which makes the power-on reset one cycle longer.
Section 5 gives the check on that bench.

5. Netlists of engine r14 and top r6
=====================================

The check ran again, unchanged, at commit 9c81880 with the bench of that
commit, on copies of the netlists that ``make signoff`` built in a fresh
clone of the same commit: the engine of run r14 (chains and ``scan_en``
tree rebuilt) and the top of run r6. The netlists are given in the
following table.

======  ================================  ====================  ================
Level   Netlist                           Run                   SHA-256, first 16
======  ================================  ====================  ================
engine  ``build/rimu_engine/6_final.v``   r14                   69d8b75660ec558a
top     ``build/rimu_bpd/6_final.v``      top r6                465bc12b1ab6bc64
======  ================================  ====================  ================

Both runs passed with the same figures as before, in 23 min side by side,
beside the two whole sign-off runs::

    PASS  checks.mbist_gates.march_c  64 of 64 macros pass March C- in 2727 cycles (limit 6000), bench passed
    PASS  checks.mbist_gates.diagnosis  March C- reports u_engine_5 u_msg_1 alone (STATUS bit 45), 2727 cycles (limit 6000), bench passed

6. Not checked
==============

- One fault only was simulated on the netlists: stuck-at-1 on read bit 0 of
  one message macro. A fault in any other macro, and the macro models'
  write-disturb fault, were not run at gate level. A netlist that swapped
  the fail bits of two other macros would pass both runs.
- The simulation has no delays, so timing at 1.1 GHz in the mbist mode
  rests on the static timing of that mode alone.
